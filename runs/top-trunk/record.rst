Top clock tree with its own trunk
=================================

The top of ``top-current`` left 2.1 ns of register spread in its core_clk tree, and the partitions'
registers arrived 1.0 to 1.9 ns after the top's mean. The flow's estimate then missed setup by 0.34 ns and
hold by 0.31 ns, with 1,434 hold buffers, most of them on paths into the partitions.

Cause
-----

Three things spread the tree. The partition clock pins hung on the root net and were reached by the tree
builder's long-wire repair, buffered on a straight line over the partitions and then moved beside whatever
placed cell lay nearest, so the upper partitions' pins arrived 2.3 ns after the root. The branch balancing
matched each gated branch's mean to the latest branch, but within the convert branch the registers at the
top of the spine (sweep control and update switch heads, 2.4 to 3.0 mm from the root) arrived 0.7 ns after
the rest. And on this outline the tree builder placed H-tree buffers of the free branch, whose readout
registers reach from the spine to the east end of the strip, on ``u_bank3``; it moved them to that
partition's far edge, outside every row, where the legalizer stopped (``DPL-0036``) or, once moved beside
the nearest cell, they made detours of 3 ns.

Fix
---

``flow/ppi_top/clock.tcl`` now builds the tree in this order:

- each tree buffer that the tree builder left on a partition, a blockage or outside the core goes to the
  placed cell nearest the mean of its pins, so that a detour runs through the spine or the strip
  (``flow/ppi_top/legalize.tcl``, also run before every legalization of the routing stage);
- a trunk of ``sg13g2_buf_16`` runs up the spine's centre line from the root driver to the partition pins,
  with stations at most 700 um apart, and each pair of pins branches off at its own height;
- the four partitions are aligned to the latest, and every core_clk register of the top is brought to
  the partitions' register arrival less its schedule offset, by delay cells ahead of the highest tree
  buffer whose registers all want the delay; registers that hang on a buffer with later leaves get a
  buffer of their own first (``flow/ppi_top/clock_pad.tcl``);
- in shift mode the video, pixel and ring roots get delay cells ahead of their muxes' scan inputs to
  meet the core root, so that shift paths between roots need no hold repair across the functional
  crossings.

Results
-------

After the clock step, with placement parasitics at the slow corner:

==========================================  =================  ======================
figure                                      ``top-current``    this run
==========================================  =================  ======================
core_clk register spread                    2.065 ns           0.640 ns
core_clk register mean                      3.190 ns           4.592 ns
partitions' registers from the top's mean   +1.0 to +1.9 ns    +0.08 ns
spoke RAM port B offset (plan -0.5 ns)      +0.912 ns          -0.344 ns
walker accumulators (plan -0.3 ns)          +1.220 ns          -0.314 ns
scan_clk, video / pixel / ring root means   \-                 5.79 / 5.69 / 5.69 ns, core root 5.91 ns
flow slack after repair, setup / hold       \-                 +0.55 / +0.04 ns
==========================================  =================  ======================

.. code-block:: text

   legalize: 163 cells moved off the partitions to the middle of their pins
   clock: partition trunk to 2 heights at x 1898.88
   clock: core_clk round 0, target 4.670 ns, 3494 registers early by 0.25 ns or more, 3 tree cells delayed by 11 cells
   clock: core_clk round 9, target 4.670 ns, 14 registers early by 0.25 ns or more, 1 tree cells delayed by 1 cells
   clock: core_clk registers from 4.153 to 5.062 ns before repair
   FAIL skew slow: registers from 4.431 to 5.072 ns, mean 4.592, spread 0.640 ns (limit 0.6 at slow)

The price is insertion. A buf_16 stage on the spine costs about 0.2 ns at the slow corner with the
kit's clock wire, so the upper partition pins see 1.8 ns, their registers 4.67 ns, and the top's
registers are brought there. The latest register of the top lies at 5.07 ns, 0.03 ns inside the 5.1 ns
budget through the hierarchy. The scan clock reaches the core root's registers at 5.9 ns. The spread is
still 0.04 ns over 0.6 ns in this estimate; the routed figures are in the sign-off records.
