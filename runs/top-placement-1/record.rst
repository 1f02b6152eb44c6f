Top level placement, first attempts
===================================

The top was floorplanned on the partition's placement views: the four partitions in two columns beside a
200 um spine, a 300 um south strip with the spoke RAMs in its middle, and a 20 um plain channel in each
column. Three faults stopped or spoiled the first attempts.

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   [ERROR PDN-0351] PDN rings do not fit inside the die area by 0 um in X and 0.32 um in Y.
   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by pix_clk)
   Endpoint: u_ring_node/u_acknowledge_sync/sync_stage[0]$_DFF_PN0_
   summary slow setup_wns -23.229 setup_tns -33.41 hold_wns -0.336 hold_tns -1.42

The crossing bounds first named the registers of each domain. Scan replacement swaps every flop for a new
instance, the bounds lost their start points, and the floorplan wrote a ``set_max_delay`` with an empty
``-from``. The bounds now name the clock pairs, which the early sign-off accepts as bounds rather than
blankets.

The ring (two 8 um lines 5 um apart, 2 um from the core) needed 23 um beside the core, and the core margin
was 22.68 um. It is now 26.46 um.

The flow constraints time every functional clock with scan enable free, and the lockup latches that join
the pixel, ring and video roots in chain 0 then made paths between clocks that share no functional path.
Those are shift paths, timed under scan_clk, so the flow constraints alone now declare them false between
the pixel, ring and video clocks.

==================  ============  ============
figure              before        after
==================  ============  ============
setup WNS, slow     -23.229 ns    +1.372 ns
setup TNS, slow     -33.41 ns     0
==================  ============  ============
