Top level routing
=================

The first global routing of the top, on the 200 um spine and 300 um strip, did not converge. After 30
congestion iterations it began to relax the clock nets' rules one net a round, and 9,361 routing cells
still overflowed, nearly all in the spine's lower half and at its junction with the strip:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net12785
   overflowing cells by 250 um square: (1500, 250) 866, (2000, 0) 711, (2000, 250) 701, (1750, 1000) 692

The spine carries the partitions' 568 pins, the walker, the switch and the readout fetch, and the spoke
RAMs' pin rows met it at its foot. The floorplan was widened to a 400 um spine and a 450 um strip (die
3,999 x 3,655 um), the spoke RAMs were moved to either side of the spine's foot, and the clock tree was
built without its non-default wiring rule. Global routing then converged:

.. code-block:: text

   Metal2          286654         67652           23.60%             0 /  0 /  0
   Metal3          512430         90749           17.71%             0 /  0 /  0
   Metal4          709930        120479           16.97%             0 /  0 /  0
   Metal5          865992         24936            2.88%             0 /  0 /  0
   Total          2375006        303816           12.79%             0 /  0 /  0
   [INFO GRT-0012] Found 0 antenna violations.

=========================  ============  ============
figure                     200 um spine  400 um spine
=========================  ============  ============
placer's overflow estimate 629           221
overflowing routing cells  9,361         0
global route converged     no            yes
=========================  ============  ============

The stock metrics report after global routing then ran for half an hour without an end, as this kit's
notes warn for clocks selected ahead of their reference pins, and is now skipped at the top. The partition
antenna diodes (567, one at each partition input and at each gate that a partition output drives) were
legalized without failure. ``layout.png`` shows the placement on the widened floorplan.
