Own checks on the final layouts
===============================

``make own-checks`` on the signed-off partition (``bank-signoff``) and the final top (``top-signoff``),
each level's sign-off netlist with its sign-off extraction at each corner. The top's views were read from
a copy of its sign-off folder taken once its extraction was written, with ``TOP_SIGNOFF`` pointing at
the copy, and the scripts ran on 2 threads beside that sign-off run:

.. code-block:: text

   FAIL own-flat-timing: setup WNS 0.122 ns, hold WNS -0.098 ns over 4 sessions
   FAIL own-clock: insertion core_clk 4.829 ns, pix_clk 0.825 ns, ring_clk 0.849 ns, vid_clk 1.741 ns; 0 insertion and 5 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.62%, ppi_top 5.32%, chip 2.06%
   FAIL own-idle-power: standby 35.983 mW over full load 65.912 mW is 54.6% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts

Flat timing
-----------

The top is linked with the four partitions' netlists, each with its own parasitics, and timed in each
mode at both corners. Setup closes everywhere (+0.122 ns at the slow corner in functional mode). Hold
misses by 0.098 ns (slow) and 0.054 ns (fast) in both modes, on the same top-level endpoints that the
top's sign-off lists. Every path across the partition boundary has at least 0.127 ns of hold, so the
partitions' Liberty views hide nothing that the flat run finds.

Clock insertion and the schedule
--------------------------------

=====================================  ===============================  ======================
figure, slow corner                    measured                         limit
=====================================  ===============================  ======================
core_clk insertion, any sink           4.829 ns                         5.1 ns
pix_clk / ring_clk / vid_clk           0.825 / 0.849 / 1.741 ns         3.0 ns
core_clk register spread               1.593 ns (2.829 to 4.829 ns)     0.6 ns
bank RAM clocks, plan -1.0 ns          -1.189 ns, worst sink 0.296 off  0.15 ns
spoke RAM port B, plan -0.5 ns         +0.168 ns, worst sink 0.672 off  0.15 ns
combining-buffer entries, plan 0.0     +0.022 ns, worst sink 0.217 off  0.15 ns
walker accumulators, plan -0.3 ns      +0.007 ns, worst sink 0.613 off  0.15 ns
=====================================  ===============================  ======================

At the fast corner the registers spread 0.49 ns and the insertion is 2.04 ns, with the groups again
off their offsets. The top's padding was sized with placement parasitics, which read the long clock
wires slower than the sign-off extraction, and the leaf buffers moved among their registers added wire
behind some parents, so the routed top lands 1.6 ns wide. The schedule report at both corners is
``build/own/final/clock/slow.log`` and ``fast.log``.

Idle power
----------

==============================  ==========  =========
standard cells (typical)        full load   standby
==============================  ==========  =========
whole design                    65.912 mW   35.983 mW
RAMs (not counted)              1.606 mW    0.284 mW
==============================  ==========  =========

The ratio is 54.6% against 15%, worse than the 49.8% of ``own-checks``, since the delay cells that bring
the top's free branch to the partitions' arrival toggle in standby too.

Hold buffers and scan
---------------------

The partition has 117 hold cells (1,911 um2, 0.62%) and the top 1,778 (29,034 um2, 5.32%), 2.06% of the
chip's standard-cell area. All 2 partition chains and 12 top chains (962 to 1,034 flops, the partitions'
chains inside chains 4 to 11) shift a random pattern without a mismatch or an unknown. The TopMetal2
check found 129 lines, 4 wider than 5 um, and no violation.
