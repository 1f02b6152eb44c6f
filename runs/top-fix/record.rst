Release 1.3 top ECO
===================

The functional ECO of release 1.3 on the release 1.2 layout of ``ppi_top``: stage ``ppi_top-fix``
(``mk/fix.mk``). The edit, the fanout split and the first antenna rounds are those of the eighth attempt
(``make ppi_top-fix`` at ``00ffacb``, 6 threads); the first two repair rounds are ``make ppi_top-fix-repair`` at ``c0876a5`` (10 threads) on that attempt's
``antennas.odb``, and the third round that mends only slew and capacitance limits, fill and names, the
final report and the GDS are ``make ppi_top-fix-finish`` at ``12c7558`` (14 threads) on the second round's
result. The stage key was recorded after each with ``make ppi_top-fix flow_run_fix=true``.
``runs/release-1.3.rst`` tells the attempts before it. The excerpts below are lines of the stage's logs
in ``build/ppi_top``; the lists of removed, resized and renamed cells, the plan's endpoints and the
release 1.2 drivers that the repair's limit passes list and leave are left out of them.

.. image:: top_layout.png

Plan, edit, proof of the edited netlist and estimates (``fix_edit.log``):

.. code-block:: text

   eco: worst slack before, slow corner: setup +0.490 ns, hold +0.214 ns
   eco: worst slack before, fast corner: setup +5.444 ns, hold +0.027 ns
   eco plan: 86 cells in 3 Liberty files
   eco plan: 3938 registers, gates and macros matched by name
   eco plan: 13 of 28 hierarchies keep their structure
   eco plan: attempt 1, 7864 equalities used, 7942 of 7943 new ones and candidates proved, 1 used ones not proved
   eco plan: attempt 2, 7867 equalities used, 8 of 9 new ones and candidates proved, 1 used ones not proved
   eco plan: attempt 3, 7866 equalities used, 0 of 0 new ones and candidates proved, 0 used ones not proved
   eco plan: 455 endpoints change (73 differs, 382 new logic)
   eco plan: 602 cells to copy, 4 inputs of layout cells to move, 1919 boundary nets (1410 taken from layout logic), constants []
   eco plan: 73 registers take the new netlist's names
   eco: 3165 cells in the old logic behind 459 changed pins
   eco: 602 cells copied from build/ppi_top_fix/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v
   eco: 153 pins moved to new nets, 73 tie cells added
   eco: 665 cells of the old logic removed
   eco: 262 of 602 copied cells moved to a bin at most 70% full, 0 found none within 300 um
   eco: 1888 touched nets estimated
   eco: worst slack after the edits, slow corner: setup -8.465 ns, hold +0.214 ns
   eco: worst slack after the edits, fast corner: setup +2.111 ns, hold +0.027 ns
   eco: worst slack after, slow corner: setup +0.074 ns, hold +0.240 ns
   eco: worst slack after, fast corner: setup +5.095 ns, hold +0.080 ns
   eco check: 86 cells in 3 Liberty files
   eco check: 3938 registers, gates and macros matched by name
   eco check: 8782 of 8782 register, gate and macro inputs and output ports proved equal to the new netlist
   eco check: PASS
   eco: 2027 nets with changed pins
   eco: 32906 nets to route again
   eco: 804 cells added, 665 cells removed before fill
   eco: wrote build/ppi_top/fix_work/routed.odb

Global route of every signal net, and detailed routing (``fix_edit.log``):

.. code-block:: text

   Total          1525880        291339           19.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2744899 um
   [INFO GRT-0014] Routed nets: 32906
   [INFO DRT-0199]   Number of violations = 11974.
   [INFO DRT-0199]   Number of violations = 4181.
   [INFO DRT-0199]   Number of violations = 3547.
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Fanout split and the first antenna rounds:

.. code-block:: text

   fix_split.log:eco: split eco_fix_554 (sg13g2_buf_2), 10 loads, 5 to eco_fix_554_split
   fix_split.log:eco: split eco_fix_513 (sg13g2_buf_1), 10 loads, 5 to eco_fix_513_split
   fix_split.log:eco: 2 copied drivers split for fanout
   fix_split.log:eco: wrote build/ppi_top/fix_work/split.odb
   fix_antennas.log:eco: antenna round 0, 113 diodes on 96 nets
   fix_antennas.log:eco: antenna round 1, 7 diodes on 5 nets
   fix_antennas.log:eco: 120 antenna diodes added to the routed edit
   fix_antennas.log:eco: wrote build/ppi_top/fix_work/antennas.odb

Three rounds of sign-off extraction and repair (``fix_extract1.log``, ``fix_repair1.log`` and so on); the
third mends only slew and capacitance limits. A round's first detailed route is the repair's, the second
the antenna round's:

.. code-block:: text

   fix_extract1.log:PASS  parasitics   3 of 3 items passed, 56 s
   fix_repair1.log:eco: worst slack before, slow corner: setup -1.206 ns, hold +0.162 ns
   fix_repair1.log:eco: worst slack before, fast corner: setup +5.181 ns, hold -0.034 ns
   fix_repair1.log:eco: worst slack after the repair, slow corner: setup +0.216 ns, hold +0.162 ns
   fix_repair1.log:eco: worst slack after the repair, fast corner: setup +5.182 ns, hold +0.062 ns
   fix_repair1.log:eco: upsized fanout14279 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_1 to sg13g2_buf_2 for a slew or capacitance limit
   fix_repair1.log:eco: upsized wire14284 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized eco_fix_76 from sg13g2_and2_1 to sg13g2_and2_2 for a slew or capacitance limit
   fix_repair1.log:eco: upsized wire14251 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14279 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14279 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair1.log:eco: worst slack after the upsizing, slow corner: setup +0.216 ns, hold +0.162 ns
   fix_repair1.log:eco: worst slack after the upsizing, fast corner: setup +5.182 ns, hold +0.062 ns
   fix_repair1.log:eco: repair round 1: 54 cells added, 28 cells resized, 54 nets added, 152 nets routed again
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 1377.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 216.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 211.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 139.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 5.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 2.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair1.log:eco: repair round 1: 8 antenna diodes added
   fix_repair1.log:eco: wrote build/ppi_top/fix_work/repaired1.odb
   fix_extract2.log:PASS  parasitics   3 of 3 items passed, 53 s
   fix_repair2.log:eco: worst slack before, slow corner: setup -0.099 ns, hold +0.162 ns
   fix_repair2.log:eco: worst slack before, fast corner: setup +5.182 ns, hold +0.062 ns
   fix_repair2.log:eco: worst slack after the repair, slow corner: setup +0.207 ns, hold +0.162 ns
   fix_repair2.log:eco: worst slack after the repair, fast corner: setup +5.182 ns, hold +0.062 ns
   fix_repair2.log:eco: upsized u_sweep_ctrl/fanout14387 from sg13g2_buf_1 to sg13g2_buf_2 for a slew or capacitance limit
   fix_repair2.log:eco: upsized fanout14375 from sg13g2_buf_1 to sg13g2_buf_2 for a slew or capacitance limit
   fix_repair2.log:eco: upsized u_sweep_ctrl/fanout14387 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair2.log:eco: upsized fanout14375 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair2.log:eco: upsized u_sweep_ctrl/fanout14387 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair2.log:eco: upsized fanout14375 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair2.log:eco: worst slack after the upsizing, slow corner: setup +0.207 ns, hold +0.162 ns
   fix_repair2.log:eco: worst slack after the upsizing, fast corner: setup +5.182 ns, hold +0.062 ns
   fix_repair2.log:eco: repair round 2: 5 cells added, 6 cells resized, 5 nets added, 18 nets routed again
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 412.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 17.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 11.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 39.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair2.log:eco: repair round 2: 2 antenna diodes added
   fix_repair2.log:eco: wrote build/ppi_top/fix_work/repaired2.odb
   fix_extract3.log:PASS  parasitics   3 of 3 items passed, 65 s
   fix_repair3.log:eco: worst slack before, slow corner: setup +0.101 ns, hold +0.162 ns
   fix_repair3.log:eco: worst slack before, fast corner: setup +5.182 ns, hold +0.060 ns
   fix_repair3.log:eco: worst slack after the repair, slow corner: setup +0.101 ns, hold +0.162 ns
   fix_repair3.log:eco: worst slack after the repair, fast corner: setup +5.182 ns, hold +0.060 ns
   fix_repair3.log:eco: upsized u_sweep_ctrl/fanout14427 from sg13g2_buf_1 to sg13g2_buf_2 for a slew or capacitance limit
   fix_repair3.log:eco: upsized u_sweep_ctrl/fanout14427 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair3.log:eco: upsized u_sweep_ctrl/fanout14427 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair3.log:eco: worst slack after the upsizing, slow corner: setup +0.101 ns, hold +0.162 ns
   fix_repair3.log:eco: worst slack after the upsizing, fast corner: setup +5.182 ns, hold +0.060 ns
   fix_repair3.log:eco: repair round 3: 0 cells added, 1 cells resized, 0 nets added, 2 nets routed again
   fix_repair3.log:[INFO DRT-0199]   Number of violations = 41.
   fix_repair3.log:[INFO DRT-0199]   Number of violations = 1.
   fix_repair3.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair3.log:eco: repair round 3: 0 antenna diodes added
   fix_repair3.log:eco: wrote build/ppi_top/fix_work/repaired3.odb

Fill, names and the proof of the finished netlist (``fix_finish.log``):

.. code-block:: text

   eco check: 86 cells in 3 Liberty files
   eco check: 3938 registers, gates and macros matched by name
   eco check: 8782 of 8782 register, gate and macro inputs and output ports proved equal to the new netlist
   eco check: PASS
   eco: wrote build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_1_fill.odb
