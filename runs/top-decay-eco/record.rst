Decay timer ECO of the top
==========================

Release 1.1 moves the decay timer of sweep control onto the free core root clock and opens
``u_convert_gate`` only while a decay sweep is owed or running (``eco/decay_timer.patch``). The change was
made as a routed ECO on the 1.0 closure layout (``build/ppi_top/results/ihp-sg13g2/ppi_top/closure``), built
from an empty build folder by ``make ppi_bank-abstract ppi_top-closure NUM_CORES=8``, started at
``7631b53``, whose flow inputs are release 1.0's. ``make ppi_top-decay NUM_CORES=8`` then ran the three
decay stages of ``mk/eco_decay.mk`` once, with the scripts as committed in ``1efc945``: the synthesis of
the patched RTL in its own work folder, the sign-off extraction of the closure layout, and
``flow/ppi_top/eco_decay.tcl``. It was the first attempt, and it closed.

The script takes the patched netlist as the reference. ``flow/lib/eco_cone.tcl`` walks the fan-in cone of
``u_convert_gate/u_cell/GATE`` back to registers in that netlist and finds each boundary register by name
in the routed database. The ECO then removes what the old cone left without loads, copies the new cone,
moves the 54 timer registers from the gated conversion tree to leaves of their own on the free root branch,
repairs setup and hold on placement estimates of the touched nets, and routes the changed nets
incrementally.

.. code-block:: text

   cone: u_convert_gate/u_cell/GATE has 44 cells and 35 boundary nets (register 35)
   eco: old enable cone of u_convert_gate/u_cell/GATE has 29 cells
   eco: 8 cells of the old cone removed, 21 kept for other loads
   eco: new enable cone of 44 cells from 35 boundary nets
   eco: 11 long cone nets driven by a buf_8
   eco: 54 timer registers below u_convert_gate, mean arrival 4.475 ns at the slow corner
   eco: 54 timer registers in 8 leaves under 2 branches
   eco: u_sweep_ctrl/eco_decay_clock_branch_814186 hung on clkbuf_3_7_0_core_root_clk_regs, 45 um away, estimated at 4.460 ns against 4.475
   eco: u_sweep_ctrl/eco_decay_clock_branch_914187 hung on clkbuf_3_3_0_core_root_clk_regs, 271 um away, estimated at 4.365 ns against 4.475
   eco: u_sweep_ctrl/eco_decay_clock_branch_814186 early by 0.105 ns, 1 delay cells ahead
   eco: u_sweep_ctrl/eco_decay_clock_branch_914187 early by 0.149 ns, 1 delay cells ahead
   eco: worst slack after the edits, fast corner: setup +5.445 ns, hold -0.014 ns
   eco: worst slack after, fast corner: setup +5.445 ns, hold +0.080 ns
   eco: 167 nets to route again
   eco: 91 cells added, 18 cells removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The new cone is larger than the old one because the patched netlist maps the whole enable afresh, the
``keep_alive`` reduction included. The old reduction's cells that also feed the ``keep_alive`` counter stay.
The 18 removed cells (eight of the old cone, six emptied leaves of the conversion tree with three of their
dummy loads, and one split buffer) stand under ``[frozen] except`` in ``signoff/ppi_top_eco.toml``. Every
other 1.0 cell kept its place, which the sign-off's ``frozen`` check confirms.

Timer registers moved to the free branch, rising arrival from the script's lines (a few of 54):

.. code-block:: text

   eco: timer register u_sweep_ctrl/interval_count[4]$_DFFE_PN0P_, slow 4.478 -> 4.457 ns, fast 1.929 -> 1.951 ns
   eco: timer register u_sweep_ctrl/decay_pending$_DFFE_PN0P_, slow 4.466 -> 4.512 ns, fast 1.912 -> 1.972 ns
   eco: timer register u_sweep_ctrl/decay_start$_DFF_PN0_, slow 4.529 -> 4.513 ns, fast 1.951 -> 1.974 ns

Slack and the skew schedule's groups before and after, from the ECO script's timer on the sign-off
extraction of untouched nets and placement estimates of the touched ones:

===========================================  ======================  ======================
figure                                        before (closure, 1.0)   after (decay ECO)
===========================================  ======================  ======================
setup WNS, slow corner                        +0.533 ns               +0.533 ns
hold WNS, slow corner                         +0.212 ns               +0.239 ns
hold WNS, fast corner                         +0.050 ns               +0.080 ns
ordinary core_clk registers, slow corner      4.279 to 4.606 ns       4.279 to 4.606 ns
``spoke_ram_read``, slow (planned -0.500)     -0.535 ns               -0.535 ns
``walker_acc``, slow (planned -0.300)         -0.346 ns               -0.346 ns
ordinary core_clk registers, fast corner      1.874 to 2.225 ns       1.874 to 2.225 ns
``spoke_ram_read``, fast (planned -0.230)     -0.310 ns               -0.310 ns
``walker_acc``, fast (planned -0.140)         -0.198 ns               -0.198 ns
===========================================  ======================  ======================

The script measures group offsets from the mean of the top's ordinary registers only, so its offsets differ
from the project's clock script, which counts through the hierarchy. The partition groups are inside
``ppi_bank`` and did not change.

Sign-off extraction of the ECO layout
-------------------------------------

A parasitics-only sign-off run of the ECO layout (``--only parasitics,timing,frozen,goals,routing,antenna``
into ``build/signoff-closure/ppi_top_eco``) gave, against the same run on the closure layout:

=====================================  ===============  ===============
figure                                  1.0 closure      decay ECO
=====================================  ===============  ===============
setup WNS, slow corner                  +0.5332 ns       +0.5328 ns
setup WNS, fast corner                  +3.4919 ns       +3.4754 ns
hold WNS, slow corner                   +0.212 ns        +0.238 ns
hold WNS, fast corner                   +0.050 ns        +0.081 ns
cells added, nets rerouted (goals)      \-               87 (at most 150), 250 (at most 250)
=====================================  ===============  ===============

The sign-off counts 87 added cells, leaving out the 4 antenna diodes of the 91 that the ECO placed. Its 250
rerouted nets are 167 that the ECO released and about 80 neighbours that the detailed router rewired,
which fill the goal exactly. The moved timer registers arrive at 4.451 to 4.519 ns at the slow corner and
1.938 to 1.973 ns at the fast corner. The readout fetch registers, under the untouched ``u_readout_gate``,
arrive up to 0.048 ns later than on the closure layout (``clknet_0_readout_gated_clk`` reads 27 fF more);
coupling to the ECO's wires at the foot of the spine is the likely cause, not confirmed.

Own scripts
-----------

The project's scripts on that extraction and the partition's sign-off folder (``make own-checks`` with
``TOP_SIGNOFF=build/signoff-closure/ppi_top_eco``, the decay layout and the patched RTL):

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.180 ns, hold WNS 0.054 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.643 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.752 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.57%, ppi_top 2.51%, chip 1.16%
   FAIL own-idle-power: standby 6.478 mW at interval 16 over full load 40.017 mW is 16.2% (limit 15%), interval 1 gives 45.7% and interval 0 14.0%, a sweep takes 8259.913 nJ
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-floorplan: ppi_bank 38 checks, 0 failed, ppi_top 61 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset

The 54 timer registers stay on their scan chains, which the scan shift script walks on the ECO netlist.
The skew spread of the ordinary core_clk registers rose from 0.415 to 0.453 ns at the slow corner and from
0.426 to 0.447 ns at the fast corner, and every scheduled group stays within 0.086 ns of its plan.

Standby power
-------------

.. code-block:: text

   idle_power standby_decay idle_active: standard cells 6.509 mW, RAMs 0.024 mW, 99.95% of the pins annotated, 248113 ns
   idle_power standby_decay idle_blank: standard cells 4.264 mW, RAMs 0.013 mW, 99.95% of the pins annotated, 248113 ns
   idle_power standby_decay sweep: standard cells 37.304 mW, RAMs 4.079 mW, 99.95% of the pins annotated, 250000 ns
   idle_power sweep: 250000 ns at 37.304 mW against the blank's 4.264 mW, 8259.913 nJ above the blank
   idle_power standby at interval 16: 6.478 mW, 5.690 mW between sweeps and 8259.913 nJ over 10.486 ms, 16.2% of full load
   idle_power standby at interval 1: 18.294 mW, 5.690 mW between sweeps and 8259.913 nJ over 0.655 ms, 45.7% of full load
   idle_power standby at interval 0: 5.612 mW, 14.0% of full load

==============================  ============================  ============================
DECAY.interval                  1.0 layouts                   decay ECO
==============================  ============================  ============================
16, step 1 (judged)             25.581 mW, 63.9%              6.478 mW, 16.2%
1, step 1                       35.123 mW, 87.8%              18.294 mW, 45.7%
0 (decay off)                   5.220 mW, 13.0%               5.612 mW, 14.0%
sweep energy above the blank    6.67 uJ                       8.26 uJ
==============================  ============================  ============================

The ECO removes the conversion domain's 19.3 mW between sweeps, but the target is still missed by 1.2
points. The breakdown by unit gives the cause:

* Between sweeps, ``u_sweep_ctrl`` takes 0.387 mW, against 0.001 mW with decay off in 1.0: the 54 timer
  registers now see every core_clk edge, whether or not an interval is set. That is also why standby with
  decay off rose from 13.0% to 14.0%. A timer session on the same activity (the blank window between
  sweeps) splits it as the 16 prescaler registers 0.067 mW, the other 38 timer registers 0.164 mW and the
  ECO's ten timer clock buffers 0.141 mW.
* A sweep's 8.26 uJ is 6.67 uJ in the partitions, the same as on the 1.0 layouts (their clock trees 3.04 uJ
  and combining buffers 1.78 uJ, with all four partitions clocked for the whole sweep of two cycles a word),
  and 1.56 uJ in the conversion domain, whose whole tree, walker, setup and switch the sweep wakes
  (``clkbuf*`` 0.77 uJ, ``u_walker``, ``u_spoke_setup`` and ``u_sweep_ctrl`` about 0.19 uJ each). Spread
  over interval 16 that is 0.79 mW.

Measures for the next attempt, with their estimates from this breakdown: a gate below the free root for
the timer registers other than the 16-bit prescaler, opened at the prescaler's wrap, a commit or a pending
sweep (about 0.25 mW of the 0.37 mW between sweeps, and all of it with decay off if the prescaler is held
too);
a gate of its own for sweep control and its engines, so that a sweep leaves the walker, setup, switch and
spoke RAM port B stopped (about 0.1 mW); and a sweep order that keeps the four macros of a partition busy
together, which would halve the time the partitions are clocked (about 0.3 mW) but changes which words a
frame read during a sweep shows decayed, against the interface specification's tag order. None of them
was tried in this session.

The second attempt (``runs/top-decay-gates``) took the first measure, gating the timer itself, and found
and removed a dead chain of clock buffers on the free root that the breakdown above had counted under
``u_regs_gate``. It gave 14.9%.
