Floorplan, scan and TopMetal2 checks on bad inputs
==================================================

Each own check was run once on an input made to break it, to show that it fails.

The floorplan check was run on a copy of the placed partition in which ``u_ram2`` was turned upright (R0)
and released from its fixed placement:

.. code-block:: text

   FAIL u_ram2/u_macro inside the core, on grid and fixed
   FAIL u_ram2/u_macro orientation R0 in {MX}
   FAIL u_ram2/u_macro has its keep-out
   check_floorplan: 38 checks, 3 failed

It also failed on a real input, the partition's first placement (``bank-placement-1``), with the
utilization at 56.7% and 8,596 supply pins of repair buffers left open.

The TopMetal2 check was run on two small layouts, an 8 um strap with a 2 um line 3 um beside it over
200 um, and the same with 5 um between them:

.. code-block:: text

   check_tm2_spacing: 4 TopMetal2 lines, 1 wider than 5.0 um
   FAIL space 3.00 um over 200.0 um at (8.00, 0.00) to (11.00, 200.00)
   check_tm2_spacing: 1 violations
   PASS no TopMetal2 line beside a line wider than 5.0 um is closer than 5.0 um over more than 50.0 um

On the top's placed grid (DEF of ``top-placement-2``) it found 122 TopMetal2 lines, of which the four ring
sides are wider than 5 um, and no violation.
