Top closure: tree placed among its loads, closure round
=======================================================

The top rebuilt from its clock tree at commit ``8eaa083`` with the partition of ``bank-signoff``, routed,
repaired by the first routed ECO and then by the closure round, and judged whole by
``signoff run signoff/ppi_top.toml --record``. ``layout.png`` shows the cells by unit, ``clock.png`` the
clock nets' flight lines from each driver to its loads.

Causes found in ``top-signoff``
-------------------------------

The 251 clock pins over 150 ps sat on 45 leaf nets whose buffers stood at the foot of the spine, 1.0 to
1.2 mm below their registers, with bounding boxes 20 to 60 um wide and 1.1 to 1.5 mm tall. The tree step's
leaf move had skipped them: each also drove a dummy load of the tree builder, which the move took for a
load that was not a register. A few gated leaves also spread their own registers over a millimetre.

.. code-block:: text

   clknet_leaf_27_core_root_clk_regs  buf_16  fan 5  worst 0.359 ns  cap 329.4 fF  driver 1104 um from its loads
   clknet_leaf_44_convert_gated_clk   buf_16  fan 7  worst 0.319 ns  cap 339.4 fF  driver 1241 um from its loads

The hold misses came from the first ECO's estimates: its new cells take the hierarchy of their loads
(``u_spoke_ram1/ram_output_buffer_13...``), so the search for them by top-level name found few of them, and
their nets kept no parasitics while the repair ran.

Changes
-------

* Tree step: leaves whose registers lie more than 200 um apart get a buf_8 for each group within 200 um;
  then every tree buffer is placed bottom-up at the middle of its loads, dummy loads removed (505 buffers
  moved, 189 dummy loads removed, 8 register groups split off). The padding's split groups its registers
  the same way.
* First ECO: its new cells' nets are found at every hierarchy level and estimated; clock loads are split
  along the longer side of their box.
* Closure round (``flow/ppi_top/closure.tcl``), on the first ECO's layout with its sign-off extraction:
  one clock net over 135 ps at the typical corner (2 buffers), one driver over its capacitance limit
  (``u_walker/update_cycles[12]``, 316.8 fF against 300), no port register early by more than 0.3 ns, and
  hold repaired from -0.05 ns to +0.08 ns (104 buffers).

On the routed flow layout, before either ECO, the sign-off extraction already showed no register clock pin
over 150 ps at the typical corner.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1148 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  =================================================
figure                                     value
=========================================  =================================================
setup slack, func, slow / typ / fast       +0.233 / +2.892 / +3.579 ns
hold slack, func, slow / typ / fast        +0.128 / +0.132 / +0.080 ns
shift mode, worst setup / hold             +16.628 / +0.075 ns
core_clk port register skew, slow          0.286 ns (at most 0.5), mean arrival 4.289 ns
clock slew, typical                        66.5 ps (at most 150), 0 of 3,852 pins over
IR drop, VDD / VSS                         0.115% / 0.126% (at most 1.5%)
power, sustained workload, typical         55.10 mW
DRC, main rules / LVS                      0 markers / clean
coverage, lines / branches                 97.8% / 94.6%
mutants, all / control                     28 of 30 / 20 of 20
cell area / wire length                    522,808 um2 / 1.897 m
=========================================  =================================================

Against ``top-signoff``: setup +0.177 to +0.233 ns, hold -0.098 to +0.075 ns, port skew 0.688 to 0.286 ns,
clock slew 398 to 67 ps, cell area 545,443 to 522,808 um2 and power 61.0 to 55.1 mW, the last two from
less padding on a tree that no longer hangs registers on long wires.

The record check is not applicable in a run with ``--record``; the run from a clean checkout compares.
The kit's extra DRC rules and its density rules were not run.

Clock wire estimate
-------------------

The tree step sizes its padding from placement estimates. On this layout the platform's clock wire figures
(2.49 ohm and 0.145 fF a micron) put the top's registers later than the sign-off extraction does, by
0.30 ns on average, 0.18 ns standard deviation and up to 1.01 ns behind long wires, which the padding then
left early. The routed clock nets lie 42% on Metal4, 29% on Metal2, 26% on Metal3 and 3% on Metal5.
Arrivals at the slow corner, estimate less extraction, for 3,494 core_clk registers:

======================================  ==========  =========  ===========
clock wire, ohm and fF a micron         mean (ns)   sd (ns)    worst (ns)
======================================  ==========  =========  ===========
2.49, 0.145 (platform)                  +0.295      0.184      +1.012
1.43, 0.169 (layer mix)                 +0.201      0.108      +0.602
0.9, 0.169                              +0.094      0.054      +0.268
0.6, 0.169 (Metal4)                     +0.039      0.036      +0.151
0.6, 0.145                              -0.052      0.036      -0.172
======================================  ==========  =========  ===========

With 0.6 ohm and 0.169 fF a micron the partitions' clock pins come within 0.06 ns of the extraction too.
The next pass builds the tree with these figures.

Own scripts on this layout
--------------------------

``make own-checks`` on this run's sign-off folder:

.. code-block:: text

   PASS own-flat-timing: setup WNS 0.233 ns, hold WNS 0.043 ns over 4 sessions
   FAIL own-clock: insertion core_clk 4.623 ns, pix_clk 0.829 ns, ring_clk 0.854 ns, vid_clk 1.758 ns; 0 insertion and 5 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.62%, ppi_top 2.48%, chip 1.17%
   FAIL own-idle-power: standby 33.483 mW over full load 59.970 mW is 55.8% (limit 15%)
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   FAIL own-checks: 2 of 6 scripts fail

The clock script at the slow corner, through the hierarchy:

.. code-block:: text

   FAIL skew slow: registers from 3.659 to 4.623 ns, mean 4.175, spread 0.964 ns (limit 0.6 at slow)
   FAIL skew slow bank_ram: 16 sinks, offset -1.221 ns, planned -1.000, worst sink 0.294 ns from plan (limit 0.15 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.381 ns, planned -0.500, worst sink 0.886 ns from plan (limit 0.15 at slow)
   FAIL skew slow combine_entries: 3200 sinks, offset -0.009 ns, planned 0.000, worst sink 0.215 ns from plan (limit 0.15 at slow)
   FAIL skew slow walker_acc: 112 sinks, offset -0.137 ns, planned -0.300, worst sink 0.320 ns from plan (limit 0.15 at slow)
   PASS clock_hierarchy fast: insertion core_clk 1.970 ns, pix_clk 0.357 ns, ring_clk 0.372 ns, vid_clk 0.751 ns; 0 insertion and 0 skew checks failed

Flat timing now meets hold at every corner and mode (+0.043 ns worst, shift mode at the fast corner), and
the hold buffers fell from 5.32% to 2.48% of the top's cell area. Spread, scheduled groups and the idle
ratio stay open in ``signoff/pending``.
