make signoff from a clean checkout
==================================

``make signoff`` in a fresh clone, with an empty build folder, on eight threads for the flow and the
sign-off command. The clone began at ``f38c058``; its partition stages (synthesis to the views) ran then
and were stopped once the views existed. It was then brought to newer commits, and each time
``make signoff`` reran the stages whose inputs had changed, every level's sign-off and the own scripts.
Every stage's result therefore comes from committed files; the partition's stages never changed inputs
after ``f38c058``.

The partition's stages rebuilt byte-identical results to the working build folder's: the netlists of the
flow and the ECO layout, the ECO layout's DEF and the four views (LEF and the three Liberty files).

First run, at ``2b0f7ad``
-------------------------

Started at ``2b0f7ad``; the clone took ``5a8e7e5`` (the recorded figures of ``top-calibrated``) and
``dbfeea9`` (records only) before its sign-off runs began, so that ``record`` compares against them.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  lvs          11 of 11 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ppi_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS own-flat-timing: setup WNS 0.255 ns, hold WNS 0.010 ns over 4 sessions
   FAIL own-clock: insertion core_clk 4.384 ns, pix_clk 0.826 ns, ring_clk 0.852 ns, vid_clk 1.658 ns; 0 insertion and 5 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.62%, ppi_top 1.50%, chip 0.88%
   FAIL own-idle-power: standby 33.406 mW over full load 59.838 mW is 55.8% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   FAIL own-checks: 2 of 6 scripts fail

``make signoff`` ends with an error because two own scripts fail; both are listed in ``signoff/pending``.
The clock script at the slow corner:

.. code-block:: text

   PASS insertion slow core_clk: 11780 sinks from 2.651 to 4.384 ns, mean 4.026 (limit 5.1 at slow)
   FAIL skew slow: registers from 3.566 to 4.384 ns, mean 4.027, spread 0.818 ns (limit 0.6 at slow)
   FAIL skew slow bank_ram: 16 sinks, offset -1.226 ns, planned -1.000, worst sink 0.376 ns from plan (limit 0.15 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.058 ns, planned -0.500, worst sink 0.561 ns from plan (limit 0.15 at slow)
   FAIL skew slow combine_entries: 3200 sinks, offset -0.015 ns, planned 0.000, worst sink 0.297 ns from plan (limit 0.15 at slow)
   FAIL skew slow walker_acc: 112 sinks, offset -0.229 ns, planned -0.300, worst sink 0.312 ns from plan (limit 0.15 at slow)

The top did not repeat the working build exactly. Its synthesis, floorplan and placement were identical,
its clock tree onwards were not: setup +0.420 ns against +0.406 ns, hold +0.049 ns against +0.047 ns,
cell area 517,140 against 517,168 um2, both signed off and within the record's 2%. The cause is the
long-wire repair of the shared clock procedures, which samples placed cells with Tcl's rand(), seeded from
the clock, when it moves the clock buffers that the tree builder put on a partition. Commit ``a020f03``
seeds it in the top's tree step.

Second run, at ``a020f03``
--------------------------

With the seed, the top's tree step, routed layout, ECO and closure round rebuilt in the clone were
byte-identical to the working build's (``4_cts.odb``, and the DEF and netlist of the flow layout, the ECO
and the closure round). The partition passed again; the top failed:

.. code-block:: text

   SIGNOFF PASS ppi_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  electrical   17 of 19 items passed, 333 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_spoke_ram1/u_macro/B_DOUT[26] 67.39 fF (at most 64)
   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.72638, recorded as 0.40573 (within 0.2)
   SIGNOFF FAIL ppi_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults
   FAIL own-flat-timing: setup WNS 0.255 ns, hold WNS -0.032 ns over 4 sessions

Setup is +0.726 ns and hold +0.021 ns (shift mode, fast corner). Both misses come from the closure round,
which reads the first ECO's extraction: the first ECO buffers the spoke RAM outputs over 52 fF on the flow
layout's extraction, and its own routing left ``B_DOUT[26]`` at 67.4 fF, which the closure round's
repair_design found and did not mend (a macro drives it); and the closure round does not time the tester's
inputs for hold in shift mode as the first ECO does, so ``pix_tready`` into the stream's valid register
kept only 0.021 ns, which flat timing reads 0.053 ns tighter. The record fails on setup, which moved by
more than 0.2 ns from the recorded figure of ``top-calibrated``.

Third run, at ``eab710e``
-------------------------

Started at ``eab710e`` (the closure round mended); the clone took ``74ae15d`` (the recorded figures of
``top-repeat``) before its top sign-off ended. Only the closure round and what follows reran. Its closure
layout was byte-identical to the working build's (DEF and netlist), and the sign-off gave the same figures:
setup +0.726 ns, hold +0.064 ns, cell area 518,140 um2, power 54.96 mW.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  lvs          11 of 11 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1385 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ppi_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS own-flat-timing: setup WNS 0.255 ns, hold WNS 0.053 ns over 4 sessions
   FAIL own-clock: insertion core_clk 4.429 ns, pix_clk 0.826 ns, ring_clk 0.858 ns, vid_clk 1.659 ns; 0 insertion and 5 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.62%, ppi_top 1.69%, chip 0.94%
   FAIL own-idle-power: standby 33.416 mW over full load 59.828 mW is 55.9% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 56 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   FAIL own-checks: 2 of 8 scripts fail

``make signoff`` ends with an error because two own scripts fail, both listed in ``signoff/pending`` with
these figures, which equal the working build's (``top-repeat``).
