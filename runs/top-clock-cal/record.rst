Top clock wires on the 12.68 mm2 floorplan
==========================================

The first build of the gated top on the new floorplan (commit ``d03f572``, clean clone) padded its trees on
placement estimates with the clock wire figures that matched the previous floorplan (0.6 ohm and 0.169 fF a
micron). On the sign-off extraction of its flow layout the partition pins came 0.05 to 0.22 ns and the top's
registers up to 0.57 ns later than estimated, and the readout's registers reached 5.54 ns, past the 5.1 ns
insertion limit. Register clock arrivals of the flow layout were read in OpenSTA at the slow corner with the
sign-off SPEF and with placement estimates under three wire settings (script outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 14 14

   * - clock wires estimated at
     - estimate range (ns)
     - estimate less extraction, mean (ns)
     - standard deviation (ns)
     - worst early (ns)
   * - 0.6 ohm, 0.169 fF a micron
     - 4.467 to 4.970
     - -0.256
     - 0.155
     - -0.573
   * - 1.2 ohm, 0.16 fF a micron
     - 4.531 to 5.351
     - -0.171
     - 0.133
     - -0.477
   * - 2.0 ohm, 0.15 fF a micron
     - 4.624 to 5.926
     - -0.051
     - 0.145
     - -0.359

The extraction's registers ran from 4.682 to 5.455 ns (mean 5.092 ns). The tree step now estimates clock
wires at 2.0 ohm and 0.15 fF a micron, and the closure round estimates the clock nets it edits the same way.
The spread of the error (0.145 ns) stays, so the closure round pads on the extraction, and what the tree
step over-padded is left: a trial that swapped the tree step's late delay cells for buf_2 on that layout
made the latest registers later (5.54 to 5.74 ns, nets of the swapped cells on estimates), and is not used.
