Decay timer ECO of the top, second attempt
==========================================

The first attempt (``runs/top-decay-eco``) left standby with decay on at 16.2% of full load. A breakdown
of the blank window by instance, on that attempt's sign-off extraction and activity, showed where the
0.6 mW that separated it from 15% could come from:

* The timer's 54 registers and their ten leaf and branch buffers took 0.387 mW between sweeps, all of them
  seeing every core_clk edge although most of them change once in 65,536 cycles.
* A chain of 17 ``sg13g2_buf_16`` on the free core root ahead of ``u_regs_gate``
  (``u_regs_gate/delaybuf_0_core_clk`` to ``_16``) took 0.293 mW in every window. The last buffer of the
  chain drives a net with no load. It is the tree builder's latency balancing for the register gate, left
  behind when the 1.0 flow moved the gate's clock input to the root driver. A search of the netlist for
  cells whose outputs reach nothing found it, and one dead end of the video root
  (``clkbuf_1_0__f_vid_root_clk``, 7 uW), and nothing else.

The sweep itself (8.26 uJ, 0.79 mW at interval 16) was left as it is. Its 6.67 uJ in the partitions are
the four partitions clocked for the 8,170 cycles that a sweep in tag order takes. A gate of its own for
sweep control would have saved about 0.08 mW for a change of several hundred clock pins, and a faster
sweep order would change the interface specification's tag order and the timing of the locked bench's
``decay_beside_stream`` run.

The second attempt therefore gates the timer itself (``eco/timer_gates.patch``, applied after
``eco/decay_timer.patch``) and removes the dead clock buffers in the same ECO, again from the 1.0 closure
layout. The plan's "Decay timer" subsection gives the three gates and their enables, and rows D5 to D8 of
the design review come from a fresh review of them. The decay testbench's six runs pass on the patched RTL
and in its probed build, which now judges each timer gate cycle by cycle against its enable terms, and all
19 decay mutants of ``tests/bench/wake_mutants.sh`` are caught.

The ECO
-------

``make ppi_top-decay NUM_CORES=6`` ran the decay stages with the scripts of commit ``d26ff57``. The cone
step walks the enables of ``u_convert_gate`` and of the three timer gates together in the patched
netlist, and the edit step on the closure layout gives (some lines left out):

.. code-block:: text

   cone: u_convert_gate/u_cell/GATE, u_sweep_ctrl/u_prescale_low_gate/u_cell/GATE, u_sweep_ctrl/u_prescale_high_gate/u_cell/GATE, u_sweep_ctrl/u_timer_gate/u_cell/GATE have 105 cells and 83 boundary nets (register 83)
   eco: 54 timer registers below u_convert_gate, mean arrival 4.475 ns at the slow corner
   eco: removed u_regs_gate/delaybuf_16_core_clk (sg13g2_buf_16), a clock buffer on u_regs_gate/delaynet_15_core_clk that reaches no sink
   eco: removed clkbuf_1_0__f_core_root_clk (sg13g2_buf_16), a clock buffer on clknet_0_core_root_clk that reaches no sink
   eco: 20 clock buffers that reach no sink removed
   eco: 8 cells of the old cone removed, 21 kept for other loads
   eco: u_sweep_ctrl/u_timer_gate/u_cell placed at (2613, 275) by 32 of its 38 registers, test enable from net11834
   eco: new enable cones of 105 cells from 83 boundary nets to 4 gates
   eco: 16 long cone nets driven by a buf_8
   eco: decay_interval\[12\] drove 10 loads, 3 of them now behind eco_decay_fanout_6
   eco: 11 boundary nets buffered for fanout
   eco: round 0, u_sweep_ctrl/u_timer_gate/u_cell late by 0.277 ns, moved to clkbuf_0_core_root_clk, 839 um away
   eco: u_sweep_ctrl/u_timer_gate/u_cell early by 2.787 ns, 5 delay cells ahead
   eco: u_sweep_ctrl/eco_decay_clock_leaf_114195 below u_sweep_ctrl/u_timer_gate/u_cell, 8 registers at 4.518 to 4.519 ns against 4.475
   eco: u_sweep_ctrl/eco_decay_clock_leaf_814202 below u_sweep_ctrl/u_prescale_low_gate/u_cell, 4 registers at 4.478 to 4.478 ns against 4.475
   eco: worst slack after the edits, fast corner: setup +5.445 ns, hold -0.211 ns
   eco: worst slack after, fast corner: setup +5.445 ns, hold +0.080 ns
   eco: 303 nets to route again
   eco: 192 cells added, 38 cells removed
   [INFO RSZ-0032] Inserted 24 hold buffers.

The 20 removed clock buffers are the 17 of the chain, the root buffer that fed only the chain, and the
video root's dead end with the buffer above it. With the 8 cells of the old enable cone and the 10 emptied
conversion-tree cells of the first attempt they make the 38 names under ``[frozen] except``.

An earlier run of the same stage, with the scripts before their last two fixes, was extracted and timed
with ``--only parasitics,timing,frozen,goals,routing,antenna``. It failed two checks, each fixed in the
script before the run above:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 11 pins over; worst u_regs/decay_interval[12]$_DFFE_PN0P_/Q 10 (at most 8)
   fail slew/func/typ_1p20V_25C: 219.9 ps (at most 150), u_sweep_ctrl/decay_amount[3]$_DFFE_PN0P_/CLK; 2 of 3924 pins over

The copied cones had added their loads to the ``decay_interval`` registers, and the leaf clusters had been
cut from all 38 registers of the timer gate at once, so one leaf spanned both groups of its registers,
1.3 mm apart. The script now moves the cone's loads of such a boundary net behind a buf_2, and clusters
each gate's registers within groups 300 um across.

Before and after
----------------

From the ECO script's timer on the sign-off extraction of untouched nets and estimates of the touched
ones:

===========================================  ======================  ======================
figure                                        before (closure, 1.0)   after (second attempt)
===========================================  ======================  ======================
setup WNS, slow corner                        +0.533 ns               +0.533 ns
hold WNS, slow corner                         +0.212 ns               +0.185 ns
hold WNS, fast corner                         +0.050 ns               +0.080 ns
ordinary core_clk registers, slow corner      4.279 to 4.606 ns       4.279 to 4.606 ns
``spoke_ram_read``, slow (planned -0.500)     -0.535 ns               -0.536 ns
``walker_acc``, slow (planned -0.300)         -0.346 ns               -0.347 ns
ordinary core_clk registers, fast corner      1.874 to 2.225 ns       1.874 to 2.225 ns
``spoke_ram_read``, fast (planned -0.230)     -0.310 ns               -0.312 ns
``walker_acc``, fast (planned -0.140)         -0.198 ns               -0.200 ns
===========================================  ======================  ======================

The timer registers arrive at 4.477 to 4.528 ns at the slow corner (4.466 to 4.529 below the conversion
gate before) and at 1.975 to 2.161 ns at the fast corner (1.912 to 1.951 before). The five delay cells ahead of ``u_timer_gate`` are slower
at the fast corner than the buffers they replace in the balance, so the timer gate's registers come late
there, within the ordinary registers' window, and hold repair added 24 buffers on paths into them.

Sign-off
--------

``signoff run signoff/ppi_top_eco.toml -j 8 --record`` at ``d26ff57`` on this layout, beside the
partition's passing run of the same session start:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 463 s
           note: placement: frozen.except allows 38 changes
   PASS  electrical   19 of 19 items passed, 370 s
   PASS  clocks       19 of 19 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 3525 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ppi_top_eco: 31 passed; not applicable: rebuilt, faults, record

=====================================  ==================  ==================  ==================
figure                                  1.0 closure         first attempt       second attempt
=====================================  ==================  ==================  ==================
setup WNS, slow corner                  +0.533 ns           +0.533 ns           +0.524 ns
hold WNS, fast corner                   +0.050 ns           +0.081 ns           +0.047 ns
cells added, removed (sign-off count)   \-                  87, 18              183, 38
nets rerouted                           \-                  250                 414
goals                                   \-                  150 cells, 250 nets 200 cells, 450 nets
static IR drop                          \-                  0.103%              0.098%
=====================================  ==================  ==================  ==================

The sign-off counts 183 added cells against the script's 192, leaving out the antenna diodes. Of them, 105
are the four enable cones, 16 their long-net drivers, 11 the fanout buffers, 3 the timer gates, 11 their
leaves, branches and drive, 13 padding cells and 24 hold buffers. The goals were raised from the first
attempt's 150 cells and 250 nets for this attempt, from the edit log of its first run and before any
sign-off of it, because the attempt copies three more enable cones.

Own scripts
-----------

``make own-checks OWN_JOBS=2 OWN_THREADS=3`` on the sign-off folders of the partition and of this run:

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

The ordinary core_clk registers spread over 0.478 ns at the slow corner and 0.462 ns at the fast corner
(0.453 and 0.447 after the first attempt), and every scheduled group stays within 0.085 ns of its plan. The
latest sink is still a readout fetch register under the untouched ``u_readout_gate``, 0.024 ns later than
after the first attempt.

Standby power
-------------

==============================  ====================  ====================  ====================
figure                          1.0 layouts           first attempt         second attempt
==============================  ====================  ====================  ====================
full load                       40.003 mW             40.017 mW             39.354 mW
standby at interval 16, step 1  25.581 mW, 63.9%      6.478 mW, 16.2%       5.858 mW, 14.9%
between sweeps                  24.945 mW             5.690 mW              5.070 mW
sweep energy above the blank    6.67 uJ               8.26 uJ               8.26 uJ
standby at interval 1           35.123 mW, 87.8%      18.294 mW, 45.7%      17.674 mW, 44.9%
standby with decay off          5.220 mW, 13.0%       5.612 mW, 14.0%       4.943 mW, 12.6%
==============================  ====================  ====================  ====================

Between sweeps ``u_sweep_ctrl`` now takes 0.055 mW (0.387 in the first attempt), most of it the four low
prescaler registers, their leaf and the three gate cells, and 0.006 mW with decay off. The dead chain's
0.29 mW is gone from every window, full load included, which is why full load fell by 0.66 mW with the
timer's share of it. The target is met with 0.045 mW to spare (5.858 against 5.903 mW).

Left as found
-------------

* ``u_timer_gate`` hangs on the core root's first buffer, 839 um away, behind five delay cells (2.79 ns):
  the script's first choice put its far branch 0.28 ns late, and no nearer tree cell arrives early enough.
  The delay cells and the long wire see every edge and take about 0.035 mW in standby. Putting that delay
  below the gate, ahead of its drive buffer, would save most of it; this attempt did not.
* The same delay cells come out relatively slower at the fast corner, so the timer gate's registers arrive
  up to 0.2 ns after the mean there, and hold repair added 24 buffers on paths into them.
* A formal comparison of the gated timer with a free-running copy (review row D8) was not built; the
  probed decay build's cycle-by-cycle check of each gate stands in for it over the six runs.
