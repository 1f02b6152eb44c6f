Bank partition placement, first outline
=======================================

The partition was placed on the plan's starting outline, a core of 1,630 x 1,553 um, with the four RAMs on
the north and south edges, the pins on the east edge of the band and scan stitched after global
placement. Timing is the slow corner with placement parasitics and ideal clocks.

.. code-block:: text

   [INFO RSZ-0035] Found 580 fanout violations.
   [INFO RSZ-0038] Inserted 3097 buffers in 715 nets.
   FAIL utilization 56.7% against 53% +- 3
   FAIL every supply pin on a net (8596 open)
   summary slow setup_wns -0.260 setup_tns -4.99 hold_wns -0.679 hold_tns -111.39

Two targets failed. The outline was too small: the kit's fanout limit of 8 made placement add about 3,100
buffers, and with the scan flops and the tie cells of the unreset flops the cells grew to about 376,000 um2.
The buffers that placement added were also left without supply connections until a later stage. The
flow now joins them after detailed placement, and the outline was recomputed from this run: about 400,000
um2 of cells after the tree and repair, plus 1,055,872 um2 of RAMs, over 0.53 gives 2.75 mm2, kept at the
height of the band and widened to 1,761 um.

The worst path was the combining buffer's hit loop, from ``u_combine/op_tag`` through the tag compare to
``u_combine/entry_data``, 30 levels with three buffer stages on the tag's fanout. It lies inside the
combining buffer and is a matter of RTL depth, not of the floorplan.

=================  =============  =============
figure             this run       next run
=================  =============  =============
core (um)          1,630 x 1,553  1,761 x 1,557
utilization        56.7%          52.3%
setup WNS, slow    -0.260 ns      +0.041 ns
setup TNS, slow    -4.99 ns       0
open supply pins   8,596          0
=================  =============  =============
