============================
Leuser-PPI integration notes
============================

Overview
========

``ppi_top`` is delivered to the chip as one hard block in IHP SG13G2 for a
100 MHz core clock. It contains its own logic, the two spoke RAMs and four
placements of the hardened partition ``ppi_bank`` (``u_bank0`` to
``u_bank3``). The block is 3,797.76 x 3,655.26 um. Its ports, registers and
reset behaviour are specified in the interface specification, and its
floorplan, clocking and budgets are derived in the design plan. This guide
gives what you receive, what your chip must provide at the block's pins, and
what is still open.

Release 1.1 hands over the top as the decay ECO left it: the 1.0 closure
layout with the decay timer moved onto the free root clock behind gates of
its own, every 1.0 cell in its place and the pins and outline unchanged. The
partition is release 1.0's. The sign-off command gives ``SIGNOFF PASS`` for
the partition and for the decay ECO's configuration
(``signoff/ppi_top_eco.toml``), and the project's own scripts pass,
standby with decay on included (see Standby), also in one ``make signoff``
from a clean clone (run ``clean-signoff-1.1``). Figures on this page come from
the runs ``top-decay-gates`` and ``release-1.1`` unless they name another.
Release 1.0 (commit ``1958150``, run ``clean-signoff-release``) remains
signed off with standby defined with decay off, and ``make signoff-1.0``
repeats it.

Hand-off views
==============

``make handoff``, run after ``make signoff``, writes the views to
``build/handoff`` (``HANDOFF=`` names another folder). It refuses to start
unless each level's last sign-off run gave ``SIGNOFF PASS`` and read exactly
the layouts, partition views and constraints that it hands over, and it fails
when any view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - ``ppi_top/``
     - ``ppi_bank/``
   * - GDS
     - ``ppi_top.gds``, the routed top with the four drawn partitions
       and all SRAM macros merged
     - ``ppi_bank.gds``
   * - netlist
     - ``ppi_top.v``, scan-inserted, with ``ppi_bank`` left undefined, and
       ``ppi_bank_blackbox.v``, the partition's ports alone
     - ``ppi_bank.v``, scan-inserted
   * - SPEF
     - ``ppi_top_slow.spef``, ``ppi_top_typ.spef``, ``ppi_top_fast.spef``
     - the same for ``ppi_bank``
   * - SDC
     - ``constraints/`` as sign-off read them, and
       ``ppi_top_func_effective.sdc``, ``ppi_top_shift_effective.sdc``
       as sign-off wrote them out
     - the same for ``ppi_bank``
   * - LEF
     - ``ppi_top.lef``, the block abstract
     - ``ppi_bank.lef``, the partition abstract the top was signed off with
   * - Liberty
     - ``ppi_top_slow.lib``, ``ppi_top_typ.lib``, ``ppi_top_fast.lib``
     - the same for ``ppi_bank``
   * - reports
     - ``port_arcs_<corner>.rst``, ``skew_schedule.rst``
     - ``port_arcs_<corner>.rst``

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The netlists and SPEF files are those that sign-off read and
extracted. For a full netlist, read ``ppi_top.v`` with ``ppi_bank.v``. For
the top alone, read it with ``ppi_bank_blackbox.v``.

The constraint files in ``constraints/`` are the mode files named in the
sign-off configuration with the common file that they source, and the target
checks that they still write out exactly as the sign-off session wrote them.
They source the sign-off tool's clock arrival helper, which sets each port
delay against the register nearest the mean clock arrival. Where that helper
is not installed, use the effective SDC files, in which those reference pins
are already resolved.

Each Liberty view is written in an openroad session with one corner loaded.
The top's views come from the top's signed-off layout with that corner's
sign-off extraction and the functional constraints, with the partition's
views loaded. Port drivers and loads are left out, so the views take yours,
and write_timing_model leaves out the 5% derate, so apply your own. Each view
is read back into sta inside a wrapper and every port is timed against the
level's signed-off database at the same corner. A figure that differs by more
than 50 ps, the hold uncertainty, fails the target. ``port_arcs_<corner>.rst``
gives the representative ports.

Outline and pins
================

Edges are named for the block placed R0. Every signal pin lies on the south,
west or east edge, on Metal2 (south) or Metal3 (west, east). The positions
are the pin centres in um from the block's lower left corner, along the edge,
as ``ppi_top.lef`` gives them for the layout of ``top-subtree``.

.. list-table::
   :header-rows: 1
   :widths: 56 10 10 24

   * - pins
     - edge
     - layer
     - position (um)
   * - ``vid_clk``
     - west
     - Metal3
     - y = 402.78
   * - ``vid_rst_n``, ``vid_tvalid``, ``vid_tlast``, ``vid_tuser``,
       ``vid_tready``
     - west
     - Metal3
     - y = 445.62 to 448.98
   * - ``vid_tdata[7:0]``
     - west
     - Metal3
     - y = 449.82 to 455.70
   * - ``pix_clk``
     - east
     - Metal3
     - y = 382.62
   * - ``pix_tdata[15:0]``
     - east
     - Metal3
     - y = 436.38 to 448.98
   * - ``pix_rst_n``, ``pix_tvalid``, ``pix_tuser``, ``pix_tready``,
       ``pix_tlast``
     - east
     - Metal3
     - y = 452.34 to 455.70
   * - ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     - south
     - Metal2
     - x = 1,199.52 to 2,102.88
   * - ``core_clk``
     - south
     - Metal2
     - x = 1,805.28
   * - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_tx_*``,
       ``ring_rx_*``
     - south
     - Metal2
     - x = 1,887.84 to 1,912.80

The scan pins are spread over their range, with ``core_clk`` and the ring
pins among them. The video pins face the front end on the west, and the pixel pins leave east toward the display controller
across the die. The LEF blocks Metal1 to TopMetal2 over the whole outline, so
route nothing over the block and reach its signal pins from outside its edges.

Clocks
======

Each clock pin feeds a clock mux at the root of its domain, which selects
``scan_clk`` while ``test_mode`` is high. The block balances its own trees.
Insertion from a clock pin to any of its sinks is at most 5.1 ns for
``core_clk``, through the top and the partition, and at most 3.0 ns for the
other clocks.

============  =========  =====  ======================  ===========================
clock         period     edge   insertion limit         latest sink, slow corner
============  =========  =====  ======================  ===========================
``core_clk``  10.0 ns    south  5.1 ns                  4.667 ns
``vid_clk``   20.0 ns    west   3.0 ns                  1.738 ns
``pix_clk``   15.384 ns  east   3.0 ns                  0.971 ns
``ring_clk``  100.0 ns   south  3.0 ns                  0.989 ns
``scan_clk``  40.0 ns    south  rides each root's tree  shift mode only
============  =========  =====  ======================  ===========================

The insertion figures come from the project's clock script on the layouts of
``top-decay-gates`` (the core_clk figure was 4.606 ns before the ECO). At the
fast corner the latest core_clk sink is at 2.261 ns. Of the other clocks'
trees the ECO only removed a dead end of the video root, two buffers that
drove nothing. The top's Liberty views carry the insertion of each clock
as its minimum and maximum clock tree path, and their setup, hold and
clock-to-output figures include it.

The port budgets below count from the block's mean register clock arrival of
the port's clock, not from the pin. Your registers on each interface must
therefore be clocked at the block pin's arrival plus the block's insertion,
which the Liberty views account for when you balance your tree against
them. ``vid_clk``, ``pix_clk`` and ``ring_clk`` are asynchronous to
``core_clk`` and to each other, and the block synchronizes every crossing
itself.

Resets
======

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer in its own domain. Drive each one
from a reset source of your chip. The clock of every domain that a reset
clears must run while it is asserted, and it must be held at least as long
as the interface specification requires (section Minimum lengths):

==============  =====  ======================  ========
reset           edge   domains it clears       minimum
==============  =====  ======================  ========
``core_rst_n``  south  core, vid, pix, ring    800 ns
``vid_rst_n``   west   vid, core               160 ns
``pix_rst_n``   east   pix, core               123.1 ns
``ring_rst_n``  south  ring, core              800 ns
==============  =====  ======================  ========

A reset may be asserted alone, in any order and at any time. What each one
does, and the first access that succeeds after it, are given in the
interface specification, section Reset of one domain. The resets are held
inactive inside the block while ``test_mode`` is high.

Port budgets
============

The block was closed with every input driven by sg13g2_buf_4 and every output
loaded with 10 fF. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with a 5% derate early and late. The delays below are the
time that your side takes outside the block, against the named clock.

Functional mode (``test_mode`` and ``scan_en`` low):

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input max, min
     - output max, min
   * - ``vid_tdata``, ``vid_tvalid``, ``vid_tlast``, ``vid_tuser``;
       ``vid_tready``
     - vid_clk
     - 7.0, 0.0 ns
     - 7.0, 0.0 ns
   * - ``pix_tready``; ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``,
       ``pix_tuser``
     - pix_clk
     - 8.4, 0.0 ns
     - 8.4, 0.0 ns
   * - ``ring_rx_valid``, ``ring_rx_data``; ``ring_tx_valid``,
       ``ring_tx_data``
     - ring_clk
     - 50.0, 0.0 ns
     - 50.0, 0.0 ns
   * - ``scan_in``; ``scan_out``
     - core_clk
     - 5.0, 0.0 ns
     - 5.0, 0.0 ns

Each raw reset is bounded by its domain's period (10.0, 20.0, 15.384 and
100.0 ns) with no hold relation, because it reaches only its domain's
synchronizer. The scan pins are timed in functional mode only because every
chain ends on a core_clk register. The tester reads nothing in this mode.

Shift mode (``test_mode`` and ``scan_en`` high): the tester drives and samples
every port against ``scan_clk`` with 10.0 ns maximum and 0.0 ns minimum
delay. That covers ``scan_in``, ``scan_out``, the video, pixel and ring ports
and the four resets.

Scan
====

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. The
chains are stitched by location and ordered by clock tree, with a lockup
latch where a chain passes from one clock root to the next. The lengths below
were traced on the netlists of ``bank-rooted`` and ``top-subtree`` by the
project's scan shift simulation, which shifts every chain cleanly.

=============  ===============================  ===========  ==============
index          chain                            flip-flops   lockup latches
=============  ===============================  ===========  ==============
0              top level                        980          3
1, 2           top level                        980 each     0
3              top level                        981          0
4 + 2b         chain 0 of ``u_bank<b>``         1,033        0
5 + 2b         chain 1 of ``u_bank<b>``         1,034        0
=============  ===============================  ===========  ==============

A full load takes 1,034 ``scan_clk`` cycles. ``test_mode`` is static: hold it
low in functional operation and high for the whole of a scan test. In shift
mode both ``test_mode`` and ``scan_en`` are high, every root mux selects
``scan_clk``, the resets are held inactive and every standby gate is open.
Note that only the functional and shift modes are constrained and signed off.
Capture with ``test_mode`` high and ``scan_en`` low has no timing sign-off.

Every macro's chip enable is held low in shift, so shifting writes no RAM,
but the registers hold random values after a scan test. Assert every reset
after a scan test, and the full clear that follows the core reset restores a
blank image.

Supply
======

The supply nets are ``VDD`` and ``VSS``, and the block's supply pins are on
TopMetal2: horizontal straps 4.0 um wide at a 60 um pitch across the whole
width, VDD and VSS alternating, and the horizontal lines of its ring, 8 um
wide and 5 um apart. The ring's upright lines are on TopMetal1. TopMetal1
straps join the TopMetal2 straps to the standard-cell rows and to each
partition's TopMetal1 supply pins. Connect your grid to the TopMetal2 pins.

Wherever one of your TopMetal2 lines runs beside a TopMetal2 line of the
block for more than 50 um, keep the two at least 5 um apart if either is
wider than 5 um (the kit's rule TM2.bR). The ring lines are 8 um wide, so
this holds along the block's north and south edges.

The static IR-drop limit of 3% a rail is shared between the block's two
levels, because their drops add. Each level's share is 1.5% a rail (18 mV at
1.20 V), the top from its supply pins to each partition's pins and the
partition from its pins to its cells and macros.

=========================  ===============  =========================
level                      worst rail       run
=========================  ===============  =========================
``ppi_top``                0.099%           ``clean-signoff-release``
``ppi_bank``               0.006%           ``clean-signoff-release``
=========================  ===============  =========================

Both figures count from the level's own supply pins. Budget the drop of your
grid up to the block's pins outside the block's 3%.

Standby
=======

Standby is the radar on standby with the display running: ``vid_clk`` running
with no video, the readout serving your display, the ring idle, and decay on
at ``DECAY.interval`` 16 and ``DECAY.step`` 1, which bounds the persistence
settings a console uses. The block enters it by itself. Keep every clock
running, because the gate enables, the decay timer and the synchronizers that
reopen the gates run on the free root clocks.

The top gates the conversion logic (``u_convert_gate``), the video receiver
(``u_video_gate``), the settings registers (``u_regs_gate``), the readout's
core side (``u_readout_gate``) and each partition's clock pin
(``u_bank0_gate`` to ``u_bank3_gate``), all at the core root, and each
partition gates its combining buffer and sweep logic, its macros and its
readout port below that. ``u_convert_gate`` closes 2^17 core cycles (1.31 ms)
after the last spoke, drop, register write, clear, pending recenter or reset,
and opens again for each decay sweep, about 8,200 core cycles, while the
timer counts on the free clock through gates of its own. Budget your chip's
standby state with that delay. With your display taking the window as the
specification's display pattern describes, the block's standard cells draw
14.9% of their full-load power in standby at interval 16 (5.858 of 39.354
mW), 44.9% at interval 1 and 12.6% with decay off, each weighed over a frame
with a sweep's energy spread over its interval (the project's idle power
script, run ``top-decay-gates``). The specification's limit is 15%. Release
1.0 gave 13.0% with decay off and 63.9%
at interval 16. The gates change no port's
function:

* Each partition's ``core_clk`` pin is fed through a gate of its own at the
  core root (``u_bank0_gate`` to ``u_bank3_gate``), so that the trunk to the
  partition, its tree and its boundary registers stop together. Only the
  stub from the root mux to the gates keeps running.
* A partition's gate is open while an update, sweep or read is sent to it,
  while one of its credits or read responses is outstanding, while its
  ``bank_idle`` is low, and for 4 cycles after all of these end. It is open
  through the core reset.
* The readout's core side (``u_readout_gate`` at the core root) runs while
  beats of the current frame remain to be written into the pixel FIFO and the
  FIFO can take a word, while read responses are outstanding, while either
  side of the FIFO is in reset and while the readout changes state. With the
  display pattern it runs about one core cycle in ten on an active panel
  line.
* Every gate has ``scan_en`` as its test enable, so every gate is open in
  shift mode.

Register ring
=============

The block is one node of your register ring, with node address RING_NODE
(8'h50), and its responses carry 8'hD0 in byte 0. Frames for other nodes pass
through it one ``ring_clk`` cycle later. The ring master must keep at most one
request to this node outstanding and send no other frame until the response
has passed, because the node neither forwards nor answers bytes that arrive
while it sends a response.

Spare cells
===========

Both levels carry spare cells, so that a functional fix found after the base
layers are frozen can be made as a change of the metal layers alone. The
spares were placed on the released, routed and signed-off layouts without
moving any logic cell, the pins or the outline. They stand in clusters, each a
fixed mix of cells on the free sites of one small box, and the clusters are
spread so that every register of a level lies within the reach of a
cluster's centre. A cluster's centre is the middle of its cells' extent.

=====================  =========  ======
cell                   partition  top
=====================  =========  ======
``sg13g2_sdfrbpq_1``   2          4
``sg13g2_slgcp_1``     1          1
``sg13g2_nand2_1``     2          2
``sg13g2_nand3_1``     1          1
``sg13g2_nor2_1``      2          2
``sg13g2_a21oi_1``     1          1
``sg13g2_o21ai_1``     1          1
``sg13g2_a22oi_1``     1          2
``sg13g2_xnor2_1``     1          0
``sg13g2_xor2_1``      0          1
``sg13g2_mux2_1``      1          2
``sg13g2_inv_1``       2          2
``sg13g2_buf_4``       1          1
``sg13g2_buf_8``       0          1
``sg13g2_tielo``       6          8
cells a cluster        22         29
clusters               52         33
reach                  100 um     150 um
=====================  =========  ======

A partition cluster holds a two-bit state or pipeline fix with its
next-state logic, and a top cluster one four-bit register field with its
write strobe, address decode and read mux. Each of the four placements holds
the same partition, so the chip has 4 x 52 + 33 = 241 clusters.

Tie-off
-------

Every signal input of a spare is tied low through an ``sg13g2_tielo`` of its
own cluster, and a tie drives at most 8 inputs, the fanout limit of its
Liberty model. Outputs are left open. A spare register has its clock, reset,
data and scan inputs tied low, so it never toggles and is held in reset, and
a spare clock gate has its clock tied low as well. No spare is on a clock
net. Standby power therefore gains only the spares' leakage, the clock trees
and their timing are unchanged, and no unconstrained endpoint is added in
either mode. The spares are marked dont_touch in the database, so that a
repair step cannot remove cells that drive nothing.

Finding a cluster
-----------------

Every spare is named for its cluster: ``spare_cNN_`` with the cluster's index,
then the cell's name without ``sg13g2_`` and its number in the cluster (for
example ``spare_c07_sdfrbpq_1_1`` and ``spare_c07_nand2_1_0``). The ties are
``spare_cNN_tie_<i>`` and each drives the net ``spare_cNN_tie_<i>_lo``. The
clusters are numbered from the south-west in bands of 200 um from south to
north. You can list a cluster in openroad by its name:

.. code-block:: tcl

   foreach inst [[ord::get_db_block] getInsts] {
     if {[string match spare_c07_* [$inst getName]]} {
       puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
     }
   }

The tables below give every cluster's centre and extent in um from the lower
left corner of its level, the partition in its own frame. They are generated
from the layouts.

.. include:: spare_clusters.rst

Metal-only change
-----------------

A fix uses the spares nearest the logic that it changes. Make the change in
openroad on the level's final database:

#. Read the database, set the flow's routing layers (Metal2 to Metal5) and
   open the global routing with ``global_route -start_incremental``.
#. Clear the dont_touch mark of each spare that you use
   (``$inst setDoNotTouch 0``). Odb refuses to connect or disconnect a pin of
   a dont_touch instance (ODB-0369, ODB-0370).
#. Disconnect the inputs that the fix uses from their tie nets and connect
   them to the fix's nets, then connect the spare's output to the net that it
   drives. Inputs that the fix leaves unused stay tied low.
#. For a spare register, connect CLK to the nearest clock leaf net of its
   domain and RESET_B to the domain's synchronized reset. Its SCD and SCE stay
   tied low, so it stays out of the scan chains.
#. Destroy the wires of every net that you touched, the tie nets included,
   with ``odb::dbWire_destroy``.
#. Route with ``global_route -end_incremental`` and ``detailed_route``, place
   fill and write the database. Leave the filler cells where they are,
   because the base layers include them. Fill finds no new gap, since no cell
   has moved. For the same reason an antenna on a new wire must be fixed in
   the routing and not with a diode.
#. Extract the parasitics again and run the sign-off with a ``[frozen]``
   table that starts from the spare layout and keeps the base layers:

   .. code-block:: toml

      [frozen]
      start = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.odb"
      keep = ["base_layers", "pins", "outline"]
      reason = "metal-only fix on the release 1.2 spares"

Note that a tie left with no load can stay, because removing it would change
the base layers. The project's floorplan check with ``CHECK_SPARES=1`` holds
a layout to its spares as delivered, so after a change it reports the pins
of every spare that the fix used.

Known limits
============

The following are not covered by the sign-off or stand open:

* The fast corner's SRAM Liberty models are characterized at -55 C, not at
  the -40 C of the fast hold corner. Sign-off and the views use them for
  -40 C.
* The kit's extra DRC rules (``decks.extra_rules = false``) and its density
  rules were not run at either level. On an earlier partition layout the
  latch-up rules ran for over two hours without an end.
* The top's Liberty views are for functional mode only. Time shift mode with
  the netlists, SPEF and shift constraints. The partition's views were
  written with ``scan_en`` and ``test_mode`` free.
* The views hold one check value for each input and clock edge, so they do
  not follow the slew of your driver. Clock-to-output tables follow the
  latest path, and the earliest uses the same path.
* Capture in scan mode is not constrained (section Scan).

The pending list of the sign-off (``signoff/pending``) is empty.
``skew_schedule.rst`` reports every scheduled group against its achieved
arrival at the slow and the fast corner.
