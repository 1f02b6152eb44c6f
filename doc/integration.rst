============================
Leuser-PPI integration notes
============================

Overview
========

``ppi_top`` is delivered to the chip as one hard block. It contains its own
logic, the two spoke RAMs and four placements of the hardened partition
``ppi_bank``. Its outline, pin sides and timing budgets are derived in the
design plan, and its ports, registers and reset behaviour are specified in
the interface specification. This page gives what you need to place the block
in the chip.

Hand-off views
==============

The Makefile builds every view from the routed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - contents
     - modes and corners
   * - GDS
     - ``ppi_top`` with the four ``ppi_bank`` placements and all SRAM macros
       merged
     -
   * - LEF
     - abstract of ``ppi_top`` (outline, pins, obstructions up to TopMetal2),
       and the abstract of ``ppi_bank``
     -
   * - Liberty
     - timing models of ``ppi_top`` and ``ppi_bank``
     - func, slow and fast corners, one file per corner
   * - netlist
     - Verilog of both levels after scan insertion and routing
     -
   * - SPEF
     - extracted parasitics of each level
     - slow and fast corners
   * - SDC
     - constraints of ``ppi_top``, with the skew schedule
     - func and shift
   * - skew schedule report
     - each scheduled group with its planned offset, reason and achieved
       arrival
     - slow and fast corners

Each Liberty model is written in a session with one corner loaded, from
constraints without the port driving cells, so its arcs leave out the driver
that the chip provides. The models carry the block's clock insertion, and the
chip's clock tree must balance against it.

Power
=====

The supply nets are VDD and VSS. The block's grid is on TopMetal1 and
TopMetal2, and its supply pins are on TopMetal2. Inside it, the grid joins
each partition's supply pins on TopMetal1 from TopMetal2, and the macros'
VDD!, VDDARRAY! and VSS! pins are tied to VDD and VSS. Signals route on
Metal1 to Metal5 only, but TopMetal1 and TopMetal2 are taken by the grid, so
the chip should route nothing over the block.

The static IR-drop limit of 3% a rail is used up inside the block, half at
the top level and half in the partitions. The chip's own drop to the block's
pins has to be budgeted outside that 3%. Chip straps that run beside the
block's TopMetal2 lines keep the spacing given in the design plan, section
Power.

The block reaches its standby power only when its conversion clock gate has
closed, 1.31 ms after the last spoke, register write or clear, and only while
DECAY.interval is 0. Budget the chip's standby state with that delay.

Clocks and resets
=================

You provide the five clocks and four resets listed in the interface
specification. ``core_clk`` comes from the chip clock pad, ``vid_clk`` with
the video from the front end, ``pix_clk`` from the display controller,
``ring_clk`` with the register ring and ``scan_clk`` from the tester. All of
them except scan_clk are asynchronous to each other, and the block
synchronizes every crossing itself.

Every clock must run while its reset is asserted. A reset may be asserted
alone, in any order and at any time, and must be held for the minimum length
given in the interface specification. Keep ``test_mode`` and ``scan_en`` low
in function mode.

The port budgets in the design plan are the conditions under which the block
closes timing. The chip has to meet them at the block's pins.

Scan
====

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, all
shifted by ``scan_clk`` with ``test_mode`` and ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - index
     - chain
   * - 0 to 3
     - the top level's own chains
   * - 4 + 2b + i
     - chain i (0 or 1) of ``u_bank<b>`` (b = 0 to 3)

The chain lengths are set by scan insertion and are not given here. Shifting
writes the bank and spoke RAMs at random, so assert every reset after a scan
test. The full clear that follows the core reset restores a blank image.

Register ring
=============

The block is one node of the chip's register ring, with node address 8'h50.
Its responses carry 8'hD0 in byte 0. Frames for other nodes pass through it
one ring_clk cycle later. The ring master must keep at most one request to
this node outstanding and send no other frame until the response has passed,
because the node drops bytes that arrive while it sends a response.

Sign-off status
===============

The sign-off status of each level, with any figure that is still open, is
given in the README. Treat every view as preliminary until the README
reports the block as signed off.
