Top floorplan against the outline goal
======================================

The top's outline was 13,881,800 um2 (``top-repeat``) against the goal of 12,800,000 um2. Its south strip
was 450 um high across the die and its spine 400 um wide, and the top's cells and spoke RAMs filled about a
quarter of that. Each candidate below was built from the top's netlist of ``eab710e`` with the partition
views of ``bank-signoff``: floorplan and placement of the flow, then global routing with the flow's layer
adjustments, ideal clocks and the slow corner, before any timing repair (script outside the repository,
the same for every candidate). The flow's own placement stage gives the figures; overflow is the sum over
the congestion report's regions.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 28 14 12 16

   * - candidate
     - strip (um)
     - spine (um)
     - spoke RAMs
     - die (um2)
     - overflow
     - worst slack (ns)
   * - C0
     - 450
     - 400
     - astride the spine's foot
     - 13,881,800
     - 0
     - +0.66
   * - A
     - 280
     - 250
     - astride the spine's foot
     - 12,712,191
     - 553
     - -13.61
   * - B
     - 300
     - 220
     - astride the spine's foot
     - 12,676,848
     - 306
     - -10.55
   * - H
     - 400
     - 150
     - astride the spine's foot
     - 12,793,360
     - 825
     - -21.15
   * - G
     - 300
     - 220
     - west of the spine's foot
     - 12,676,848
     - 0
     - +0.97
   * - G2
     - 300
     - 220
     - west of the spine's foot, south pins east of the foot
     - 12,676,848
     - 0
     - +1.18

In A and B the overflow lies in the strip between x = 1,800 and 2,600 um below y = 400 um: the 60 to 80 um
left above the RAMs' pin rows is the only way from the registers, ring node and setup east of the foot to the
spine and to the video receiver, and the detours it forces make the worst paths (the ring's register
requests, a 1.4 pF net in B). In H the strip has room, but the 150 um spine overflows at the partitions' pin
heights (y = 1,000 to 1,200 and 1,600 to 1,800 um), where each partition's 140 nets leave it. G keeps B's
outline and puts both RAMs west of the foot, between the video receiver that writes them and the walker
that reads them, so that the east half of the strip holds the setup, registers and ring node on open rows
(``placement.png``; ``placement_rams_astride.png`` is B). G2 also moves the south pins (clocks, resets,
ring, scan) east of the foot, off the RAMs' edge, and is the floorplan the flow now builds.

Not judged here: clock tree, routed timing and the partition gates of the standby change, which come with
the next full build.
