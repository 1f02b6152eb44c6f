Top level placement
===================

The top through detailed placement on the partition's views from its placement, with the top's own scan
flops stitched into four chains. All figures that involve a partition rest on those views and are
estimates. ``layout.png`` shows the T-shaped region: the video receiver and spoke setup at the west end of
the strip, the spoke RAMs in its middle with their pins up, the registers, ring node and pixel stream at
the east end, and the walker, update switch, sweep control and readout fetch in the spine between the
partitions.

.. code-block:: text

   scan: 3473 flops on u_core_clock_mux/u_cell
   scan: 57 flops on u_pix_clock_mux/u_cell
   scan: 111 flops on u_ring_clock_mux/u_cell
   scan: 187 flops on u_vid_clock_mux/u_cell
   scan: 3 lockup latches
   summary slow setup_wns 1.372 setup_tns 0.00 hold_wns -0.336 hold_tns -1.42
   summary fast setup_wns 2.731 setup_tns 0.00 hold_wns -0.136 hold_tns -0.59
   [INFO GPL-0041] Total routing overflow: 629.2771
   check_floorplan: 56 checks, 0 failed
   SIGNOFF PARTIAL ppi_top (not signed off): 4 passed; not applicable: placement

=====================  ===============
figure                 value
=====================  ===============
stage reached          detailed placement
setup WNS / TNS, slow  +1.372 ns / 0
hold WNS, slow / fast  -0.336 / -0.136 ns, ideal clocks
placed cells           29,034
die                    3,799 x 3,504 um
=====================  ===============

The worst core_clk paths end at ``u_walker/queue_head`` and ``queue_tail`` with 1.37 ns to spare. The
pixel FIFO's read side has 4.75 ns and the ring node 44 ns. The hold misses are at the spoke RAMs' pins
before the tree.

The placer's congestion estimate is high (629), most of it in the spine, where the partitions' 568 pins
meet the walker, switch and readout. Global routing was not run, so the spine's width of 200 um is not yet
confirmed. The spoke setup landed at the west end beside the video receiver and the registers and ring
node at the east end, rather than in the middle of the strip as the plan draws them, since nothing fences
them.
