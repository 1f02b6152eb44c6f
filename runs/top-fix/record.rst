Release 1.3 top ECO, sixth attempt
==================================

The functional ECO of release 1.3 on the release 1.2 layout of ``ppi_top``: stage ``ppi_top-fix``
(``mk/fix.mk``), edit and route by ``flow/ppi_top/eco_fix.tcl`` at ``80399ab``, then the fanout split
(``flow/ppi_top/eco_fix_split.tcl``), antennas, fill and names (``flow/ppi_top/eco_fix_finish.tcl``), the
final report and the GDS, run by hand with the stage's commands at ``899ec3b`` on that routed database,
on 14 threads. ``runs/release-1.3.rst`` tells the attempts before it. The excerpts below are lines of the
stage's logs (``build/ppi_top/fix_edit.log``, ``fix_split.log`` and ``fix_finish.log``); the lists of
removed, resized and renamed cells and the plan's changed endpoints are left out of them.

.. image:: top_layout.png

Edit, repair and estimates (``fix_edit.log``):

.. code-block:: text

   eco: worst slack before, slow corner: setup +0.490 ns, hold +0.214 ns
   eco: worst slack before, fast corner: setup +5.444 ns, hold +0.027 ns
   eco plan: 86 cells in 3 Liberty files
   eco plan: layout 269024 cells, new netlist 24840 cells
   eco plan: 3938 registers, gates and macros matched by name
   eco plan: 456 endpoints change (73 differs, 383 new logic)
   eco plan: 13 of 28 hierarchies keep their structure
   eco plan: 615 cells to copy, 4 inputs of layout cells to move, 1940 boundary nets (1422 taken from layout logic), constants []
   eco plan: 73 registers take the new netlist's names
   eco plan: wrote build/ppi_top/fix_work/plan.tcl
   eco: 3222 cells in the old logic behind 460 changed pins
   eco: 615 cells copied from build/ppi_top_fix/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v
   eco: 154 pins moved to new nets, 73 tie cells added
   eco: 706 cells of the old logic removed
   eco: 250 of 615 copied cells moved to a bin at most 70% full, 3 found none within 300 um
   eco: 1997 touched nets estimated
   eco: worst slack after the edits, slow corner: setup -4.735 ns, hold +0.214 ns
   eco: worst slack after the edits, fast corner: setup +3.591 ns, hold +0.027 ns
   eco: worst slack after, slow corner: setup +0.270 ns, hold +0.240 ns
   eco: worst slack after, fast corner: setup +5.096 ns, hold +0.082 ns
   eco_fix_513/X                             8     10     -2 (VIOLATED)
   eco: 2118 nets with changed pins
   eco: 32861 nets to route again
   eco: 800 cells added, 706 cells removed before fill
   eco: wrote build/ppi_top/fix_work/routed.odb

Global route of every signal net, and detailed routing (``fix_edit.log``):

.. code-block:: text

   Total          1525880        288578           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2720584 um
   [INFO GRT-0014] Routed nets: 32861
   [INFO DRT-0199]   Number of violations = 12330.
   [INFO DRT-0199]   Number of violations = 3891.
   [INFO DRT-0199]   Number of violations = 3270.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Fanout split, antenna rounds and fill (``fix_split.log``, ``fix_finish.log``):

.. code-block:: text

   fix_split.log:eco: split eco_fix_513 (sg13g2_buf_1), 10 loads, 5 to eco_fix_513_split
   fix_split.log:[INFO DRT-0199]   Number of violations = 19.
   fix_split.log:[INFO DRT-0199]   Number of violations = 4.
   fix_split.log:[INFO DRT-0199]   Number of violations = 3.
   fix_split.log:[INFO DRT-0199]   Number of violations = 0.
   fix_split.log:eco: 1 copied drivers split for fanout
   fix_split.log:eco: wrote build/ppi_top/fix_work/split.odb
   fix_finish.log:[INFO ANT-0002] Found 80 net violations.
   fix_finish.log:[INFO ANT-0001] Found 93 pin violations.
   fix_finish.log:eco: antenna round 0, 93 diodes on 80 nets
   fix_finish.log:[INFO DRT-0199]   Number of violations = 1534.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 117.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 103.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 2.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 0.
   fix_finish.log:[INFO ANT-0002] Found 4 net violations.
   fix_finish.log:[INFO ANT-0001] Found 5 pin violations.
   fix_finish.log:eco: antenna round 1, 5 diodes on 4 nets
   fix_finish.log:[INFO DRT-0199]   Number of violations = 101.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 1.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 1.
   fix_finish.log:[INFO DRT-0199]   Number of violations = 0.
   fix_finish.log:[INFO ANT-0002] Found 0 net violations.
   fix_finish.log:[INFO ANT-0001] Found 0 pin violations.
   fix_finish.log:[INFO ANT-0002] Found 0 net violations.
   fix_finish.log:[INFO ANT-0001] Found 0 pin violations.
   fix_finish.log:eco: 98 antenna diodes added
   fix_finish.log:eco: wrote build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_1_fill.odb
