Partition outline for 10 entries
================================

The outline was drawn for 16 combining-buffer entries. With 10 entries the partition's first routed layout
(``bank-head``) came out at 50.0% utilization, and CI's floorplan check failed on its placement:

.. code-block:: text

   check_floorplan: 19842 cells, 4 macros
   FAIL utilization 48.9% against 53% +- 3

The routed layout gives 1,370,026 um2 of RAMs and cells, so a core of 2,584,955 um2 reaches 53%. The band
and the RAM rows keep their height of 1,557.36 um, and the core is narrowed from 1,761.12 to 1,660.32 um
(3,459 sites). The RAMs and their halos take 1,583 um of it, so 77 um are left beside the RAM rows at the
east end.

The same placement also showed a fault in the floorplan check itself. The last flop of chain 1 feeds a
repair buffer toward its RAM pin beside the buffer toward ``scan_out[1]``, and the check followed only the
first buffer it found:

.. code-block:: text

   FAIL chain 1 from scan_in to scan_out, 1034 flops

The check now searches every buffer branch of a scan net. Placement on the new outline, through the flow's
synthesis, floorplan and placement steps with 4 threads:

.. code-block:: text

   PASS utilization 51.6% against 53% +- 3
   PASS chain 0 from scan_in to scan_out, 1033 flops
   PASS chain 1 from scan_in to scan_out, 1034 flops
   check_floorplan: 38 checks, 0 failed

==============  ===================  ===================
figure          16-entry outline     redrawn outline
==============  ===================  ===================
core (um)       1,761.12 x 1,557.36  1,660.32 x 1,557.36
placed          48.9%                51.6%
routed          50.0%                not run
==============  ===================  ===================

The redrawn outline has not been routed yet, and the top still places the partition's earlier views.
