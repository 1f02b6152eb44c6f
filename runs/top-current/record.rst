Top level on the current RTL and partition
==========================================

The top from the current RTL through synthesis, the T-shaped floorplan, placement, the clock step,
routing, fill and the GDS merge, on the views and the GDS of ``bank-current`` (1,669.92 x 1,564.92 um).
The die now follows the partition's outline from its views: 3,797.76 x 3,655.26 um with the 400 um spine
and the 450 um strip. The whole run took 18 minutes on 8 threads, 11 of them in detailed routing. Timing
is the flow's own extraction, one SPEF for both corners, against the flow constraints, with the
partitions timed by their views, so every figure is an estimate. ``layout.png`` shows the final placement
by unit.

.. code-block:: text

   synthesis: 24,693 cells, 23,125 logic cells without 1,539 ABC buffers and 23 ties, 3,849 flops
   FAIL skew slow: registers from 2.597 to 4.662 ns, mean 3.190, spread 2.065 ns (limit 0.6 at slow)
   FAIL skew slow spoke_ram_read: 2 sinks, offset 0.912 ns, planned -0.500, worst sink 1.413 ns from plan
   [INFO RSZ-0032] Inserted 1434 hold buffers.
   antenna: 571 diodes at partition pins
   Total          2294855        303895           13.24%             0 /  0 /  0
       Completing 100% with 0 violations.
   summary slow setup_wns -0.340 setup_tns -0.34 hold_wns -0.308 hold_tns -1.23
   summary fast setup_wns 5.655 setup_tns 0.00 hold_wns -0.100 hold_tns -0.80
   check_floorplan: 56 checks, 0 failed
   PASS no TopMetal2 line beside a line wider than 5.0 um is closer than 5.0 um over more than 50.0 um

=========================  =====================
figure                     value
=========================  =====================
stage reached              GDS
setup WNS / TNS, slow      -0.340 ns / -0.34 ns
hold WNS, slow / fast      -0.308 / -0.100 ns
global route overflow      0 (13% of resources)
router violations          0
design area                11,291,551 um2 with the partitions
=========================  =====================

One setup endpoint misses, ``u_sweep_ctrl/g_engine[0].u_engine/column_word_last[2]`` at -0.34 ns. The
run before this one, which differed only in the clock step's naming of the RAM drivers, closed setup at
+0.255 ns with -0.267 ns of hold, so the miss is within the spread that the clock tree leaves. The hold
misses are the spoke RAMs' port B address pins, a few scan inputs and the spoke setup's bearing register.
All follow from the register spread of 2.1 ns. The partitions' clock pins arrive 1.0 to 1.9 ns late
against the top's mean (their own 2.84 ns insertion included), so the 1,434 hold buffers mostly sit on
paths into the partitions. Raising the top's registers to the partitions instead was tried once: the mean
went to 5.2 ns, over the 5.1 ns through the hierarchy, with -0.57 ns setup and -2.0 ns hold after the
tree, and was taken back. The spoke RAMs arrive 0.91 ns late against their planned -0.5 ns on the path
from the convert gate at the core_clk pin to the RAMs beside the spine's foot. Not run: the sign-off
command on the top, flat timing, and the stricter antenna deck.
