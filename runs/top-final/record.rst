Top level through routing and GDS
=================================

The top on its widened floorplan (die 3,999 x 3,655 um, 400 um spine, 450 um strip) with the four
placements of the partition from ``bank-final`` (16 entries, 1,770.72 x 1,564.92 um) through the clock
tree, global and detailed routing, fill, the GDS merge with the spoke RAMs and the partition's GDS, and the
own checks. Timing is the flow's own extraction, one SPEF for both corners, against the flow constraints;
the partitions are timed by their views, so every figure here is an estimate. ``layout.png`` shows the
final placement by unit.

.. code-block:: text

   Total          2375006        303816           12.79%             0 /  0 /  0
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.
   summary slow setup_wns -0.187 setup_tns -0.19 hold_wns -0.169 hold_tns -1.32
   summary fast setup_wns 5.707 setup_tns 0.00 hold_wns -0.101 hold_tns -1.22
   check_floorplan: 56 checks, 0 failed
   check_tm2_spacing: 129 TopMetal2 lines, 4 wider than 5.0 um
   PASS no TopMetal2 line beside a line wider than 5.0 um is closer than 5.0 um over more than 50.0 um

=========================  ===================
figure                     value
=========================  ===================
stage reached              GDS
setup WNS / TNS, slow      -0.187 ns / -0.19 ns
hold WNS, slow / fast      -0.169 / -0.101 ns
global route overflow      0 (13% of resources)
router violations          0
antenna violations         0, with 567 diodes at partition pins
design area                11,926,373 um2 with the partitions
detailed routing time      14.3 minutes on 8 threads
=========================  ===================

The one setup miss ends at ``u_sweep_ctrl/g_engine[0].u_engine/clear_phase[1]`` and the hold misses at
the spoke RAMs' port B address pins and a few scan inputs in the readout and the spoke setup. Both follow
from the top's register spread of 2.7 ns (``top-clock-tree``), which repair did not fully absorb.

The partition has since been redrawn at 10 entries (1,669.92 um wide), and the top's outline is now
computed from the partition's views (``top-current``). Not run: the sign-off command on the top, flat timing across the
levels, and the stricter antenna deck on the top's GDS.
