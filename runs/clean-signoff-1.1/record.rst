Clean-clone sign-off of release 1.1
===================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a fresh clone of commit ``75ae098``, with an empty build
folder of its own, beside lighter jobs that kept the machine within its 15 cores (KLayout on 4 threads,
unit benches on 4). The one run built both levels from
RTL to GDS, with the partition's ECO and views, the top's ECO and closure round and the release 1.1 decay
ECO on the closure layout, then ran ``signoff run`` on the partition and on the decay ECO's configuration
and the eight own scripts of that commit. It ended with status 0 after 16,847 s (4 h 41 min).

=========================================================  ==========  =========
step                                                       ended at    minutes
=========================================================  ==========  =========
partition, synthesis to views                              00:44       50
top, synthesis to routing                                  01:38       54
top, final, ECO, closure round and decay ECO               02:46       68
``signoff run signoff/ppi_bank.toml -j 8``                 03:21       35
``signoff run signoff/ppi_top_eco.toml -j 8``              04:03       42
own scripts, three at a time                               04:35       32
=========================================================  ==========  =========

Every layout came out byte for byte equal to the one in the working build folder that the release 1.1
figures come from: the partition's ECO DEF and its LEF and three Liberty views, and the top's routed
database, its final DEF, the ECO and closure DEFs, and the decay ECO's DEF and database. The layout
picture of ``top-decay-gates`` therefore shows this run's top. The top's final stage and those after it
had keys of their own here, since the partition's GDS carries the date of writing.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS ppi_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 397 s
           note: placement: frozen.except allows 38 changes
   PASS  mutants      2 of 2 items passed, 2448 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ppi_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Both ``record`` checks compared every figure with ``runs/signoff.csv`` and found them equal: partition setup
+0.180 ns (slow), hold +0.054 ns (fast); ECO configuration setup +0.524 ns, hold +0.047 ns, 183 cells
added, 38 removed, none moved, 414 nets rerouted, IR drop 0.098%, mutants 93.3% of the draw. ``lock`` is
not applicable in a clone outside the project's work area, because the locked copy that it compares with
is not beside it; the main checkout's runs passed it (``runs/release-1.1.rst``). The ECO draw's survivors
are 7 and 28, both release 1.0's, and 109 of the control draw (``decay_pending | decay_start`` stuck at 1
in the conversion gate's enable), which the probed decay build catches.

Own scripts
-----------

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.047 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.667 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.738 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.52%, chip 1.16%
   PASS own-idle-power: standby 5.858 mW at interval 16 over full load 39.354 mW is 14.9% (limit 15%), interval 1 gives 44.9% and interval 0 12.6%, a sweep takes 8260.396 nJ
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 64 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   PASS own-checks: all 8 scripts pass

Each figure equals the one in ``runs/release-1.1.rst``. The ninth own script, ``own-antenna``, came after
``75ae098`` (commit ``d13221c``). It was run with that commit's script on this clone's decay ECO GDS while
the sign-off ran, and gave the same ten items as on the working build's GDS (``runs/strict-antenna``):

.. code-block:: text

   strict_antenna: deck finished in 1783 s with status 0
   PASS strict_antenna: 10 items, 10 within a tenth over the ratio, none further

Hand-off
--------

``make handoff`` in the same clone after the sign-off took 146 s:

.. code-block:: text

   PASS blackbox: 22 ports, 4 placements in the top's netlist
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS sdc_replay ppi_top shift: 250 lines as sign-off read them
   PASS port_arcs ppi_top slow: 151 figures of 81 ports, worst difference 0.005 ns at scan_out[2] clock_to_output_min core_clk, 0 over 0.050 ns or unmatched
   PASS handoff: 36 views in build/handoff

Not run in the clone: the ``--release`` runs of both configurations, which passed in the main checkout at
``b3c38aa`` and ``d26ff57`` on layouts equal to these, and ``make ci``.
