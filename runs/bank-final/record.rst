Bank partition through routing and GDS
======================================

The partition from the placement snapshot through the clock tree with the skew schedule, global and
detailed routing, fill, the flow's final report and the GDS merge with the RAMs' layout, then the abstract
(LEF, and Liberty written in one session for each corner). Timing is the flow's own extraction, one SPEF
read for both corners, against the flow constraints. ``layout.png`` shows the final placement by unit.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2601792 um
   Total          1236198        284662           23.03%             0 /  0 /  0
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.
   summary slow setup_wns 0.154 setup_tns 0.00 hold_wns 0.035 hold_tns 0.00
   summary fast setup_wns 2.163 setup_tns 0.00 hold_wns 0.008 hold_tns 0.00
   Design area 1472677 um^2 54% utilization.
   PASS utilization 53.7% against 53% +- 3
   check_floorplan: 38 checks, 0 failed

=========================  ===================
figure                     value
=========================  ===================
stage reached              GDS and abstract
setup WNS / TNS, slow      +0.154 ns / 0
hold WNS, slow / fast      +0.035 / +0.008 ns
global route overflow      0 (23% of resources)
router violations          0
antenna violations         0
design area                1,472,677 um2
utilization                53.7%
detailed routing time      13.7 minutes on 8 threads
=========================  ===================

The worst setup path in the flow is ``scan_en`` to the clock gates' test enable, which only the flow times
at the functional period. The worst functional path is still the write-back select into
``gen_port[2].u_port/macro_write_data``, at about +0.2 ns.

Not run yet: the sign-off command's whole run (extraction per corner, the decks, power and drop), and
the abstract's use at the top, which follows in the top's runs. The fast hold margin of 8 ps is below the
30 ps that sign-off extraction is known to take away on this kit.
