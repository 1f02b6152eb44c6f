Clean-clone sign-off of the rooted build
========================================

``make signoff SIGNOFF_CORES=10`` in a clean clone at commit ``10cd683``. Every stage of both levels was
unchanged against its key (the partition from ``bank-rooted``, the top from the closure round of
``8abeac5``), so the run judged those layouts with ``signoff run`` at each level, the partition first, and
then ran the eight project scripts three at a time.

.. code-block:: text

   SIGNOFF PASS ppi_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       28 of 29 items passed, 0 s
           fail setup_slack_ns: 0.91707, recorded as -0.089043 (within 0.2)
   SIGNOFF FAIL ppi_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's record check compared its figures with the last row of ``runs/signoff.csv`` in that clone, which
a recorded sign-off of the first rooted closure round had written (setup -0.089 ns); the repaired layout
has +0.917 ns. Every other check of the top passed, DRC, LVS, antenna, IR drop, gate-level simulation and
mutants among them. A recorded run of the same layout at the same commit followed (``top-rooted``), and the
record is committed with this run.

.. code-block:: text

   FAIL own-clock: insertion core_clk 4.615 ns, pix_clk 0.970 ns, ring_clk 0.968 ns, vid_clk 1.747 ns; 0 insertion and 1 skew checks failed
   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.049 ns over 4 sessions
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.23%, chip 1.08%
   PASS own-idle-power: standby 5.221 mW over full load 40.549 mW is 12.9% (limit 15%)
   PASS own-reset-x: no control output unknown after reset
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts

The clock script's one miss is the walker's accumulators at the slow corner:

.. code-block:: text

   PASS skew slow: registers from 4.103 to 4.615 ns, mean 4.311, spread 0.512 ns (limit 0.6)
   FAIL skew slow walker_acc: 112 sinks, offset -0.195 ns, planned -0.300, worst sink 0.256 ns from plan (limit 0.15)
   PASS skew fast: registers from 1.767 to 2.059 ns, mean 1.874, spread 0.292 ns (limit 0.6)
   PASS skew fast walker_acc: 112 sinks, offset -0.107 ns, planned -0.140, worst sink 0.134 ns from plan (limit 0.15)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (``top-gated``)
     - this run
   * - top setup slack, slow
     - +0.083 ns
     - +0.917 ns
   * - top hold slack, worst of both modes
     - +0.010 ns
     - +0.049 ns
   * - core_clk insertion through the hierarchy
     - 5.595 ns
     - 4.615 ns
   * - ordinary core_clk registers' spread, slow / fast
     - 1.056 / 0.582 ns
     - 0.512 / 0.292 ns
   * - groups within 0.15 ns of plan, slow
     - 1 of 4
     - 3 of 4
   * - flat timing hold
     - -0.038 ns
     - +0.049 ns
   * - top standard-cell area
     - 541,061 um2
     - 545,242 um2
   * - top IR drop
     - 0.114%
     - 0.103%
   * - top mutants, control mutants
     - 90%, 100%
     - 93.3%, 100%
   * - idle standard-cell power
     - 12.7% (5.270 of 41.471 mW)
     - 12.9% (5.221 of 40.549 mW)
