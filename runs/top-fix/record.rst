Release 1.3 top ECO
===================

The functional ECO of release 1.3 on the release 1.2 layout of ``ppi_top``: stage ``ppi_top-fix``
(``mk/fix.mk``), built in one go by ``make ppi_top-fix NUM_CORES=8`` in a clean clone at ``c0b4242``, from
the stages that the same clone's ``make signoff`` had built from an empty build folder (see the end of this
record). The excerpts below are lines of the stage's logs in ``build/ppi_top``; the lists of removed,
resized and renamed cells and the plan's endpoints are left out of them. ``runs/release-1.3.rst`` tells the
attempts before this one.

This layout differs from the one of ``12c7558``, which the sign-off command passed but the own scripts
``own-clock`` and ``own-antenna`` failed, in two ways. The edit keeps the release 1.2 wires of every clock
net whose pins did not change, where it had cleared every signal wire and routed the whole top again; and
a diode stands beside each partition input, each gate that a partition output drives and each SRAM input
of a net spanning 100 um or more, unless one on the net stands within 40 um (``eco_macro_pin_diodes``). The
plan, the edit, the removed and renamed cells and the proof before routing are the same as that layout's.

.. image:: top_layout.png

Plan, edit, proof of the edited netlist, diodes and the clock nets (``fix_edit.log``):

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
   eco: 1526 clock nets
   eco: macro pin diodes: 5 at partition pins, 75 at SRAM inputs; 608 pins had one, 32 SRAM nets span under 100 um, 512 nets are tied
   eco: 80 diodes beside partition and SRAM pins
   eco: 2099 nets with changed pins
   eco: 31390 nets to route again
   eco: 1516 clock nets keep their wires
   eco: 804 cells added, 665 cells removed before fill
   eco: wrote build/ppi_top/fix_work/routed.odb

Global route of the signal nets other than the kept clock nets, and detailed routing (``fix_edit.log``):

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2521504 um
   [INFO GRT-0014] Routed nets: 31390
   [INFO DRT-0199]   Number of violations = 12986.
   [INFO DRT-0199]   Number of violations = 2869.
   [INFO DRT-0199]   Number of violations = 2267.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Fanout split and the first antenna rounds:

.. code-block:: text

   fix_split.log:eco: split eco_fix_554 (sg13g2_buf_2), 10 loads, 5 to eco_fix_554_split
   fix_split.log:eco: split eco_fix_513 (sg13g2_buf_1), 10 loads, 5 to eco_fix_513_split
   fix_split.log:eco: 2 copied drivers split for fanout
   fix_split.log:eco: wrote build/ppi_top/fix_work/split.odb
   fix_antennas.log:eco: 0 diodes beside partition and SRAM pins after the split
   fix_antennas.log:eco: antenna round 0, 94 diodes on 88 nets
   fix_antennas.log:eco: antenna round 1, 2 diodes on 2 nets
   fix_antennas.log:eco: 96 antenna diodes added to the routed edit
   fix_antennas.log:eco: wrote build/ppi_top/fix_work/antennas.odb

Three rounds of sign-off extraction and repair (``fix_extract1.log``, ``fix_repair1.log`` and so on); the
third mends only slew and capacitance limits:

.. code-block:: text

   fix_extract1.log:PASS  parasitics   3 of 3 items passed, 85 s
   fix_repair1.log:eco: worst slack before, slow corner: setup -1.453 ns, hold +0.259 ns
   fix_repair1.log:eco: worst slack before, fast corner: setup +5.211 ns, hold +0.070 ns
   fix_repair1.log:eco: worst slack after the repair, slow corner: setup +0.101 ns, hold +0.259 ns
   fix_repair1.log:eco: worst slack after the repair, fast corner: setup +5.211 ns, hold +0.070 ns
   fix_repair1.log:eco: upsized eco_fix_76 from sg13g2_and2_1 to sg13g2_and2_2 for a slew or capacitance limit
   fix_repair1.log:eco: upsized wire14284 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14279 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_1 to sg13g2_buf_2 for a slew or capacitance limit
   fix_repair1.log:eco: upsized wire14251 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14279 from sg13g2_buf_8 to sg13g2_buf_16 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_2 to sg13g2_buf_4 for a slew or capacitance limit
   fix_repair1.log:eco: upsized fanout14278 from sg13g2_buf_4 to sg13g2_buf_8 for a slew or capacitance limit
   fix_repair1.log:eco: worst slack after the upsizing, slow corner: setup +0.102 ns, hold +0.259 ns
   fix_repair1.log:eco: worst slack after the upsizing, fast corner: setup +5.211 ns, hold +0.070 ns
   fix_repair1.log:eco: repair round 1: 22 cells added, 26 cells resized, 22 nets added, 88 nets routed again
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 890.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 123.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 97.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair1.log:eco: repair round 1: 0 diodes beside partition and SRAM pins
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 68.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 4.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 1.
   fix_repair1.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair1.log:eco: repair round 1: 3 antenna diodes added
   fix_repair1.log:eco: wrote build/ppi_top/fix_work/repaired1.odb
   fix_extract2.log:PASS  parasitics   3 of 3 items passed, 72 s
   fix_repair2.log:eco: worst slack before, slow corner: setup -0.509 ns, hold +0.278 ns
   fix_repair2.log:eco: worst slack before, fast corner: setup +5.211 ns, hold +0.018 ns
   fix_repair2.log:eco: worst slack after the repair, slow corner: setup +0.087 ns, hold +0.278 ns
   fix_repair2.log:eco: worst slack after the repair, fast corner: setup +5.211 ns, hold +0.069 ns
   fix_repair2.log:eco: worst slack after the upsizing, slow corner: setup +0.087 ns, hold +0.278 ns
   fix_repair2.log:eco: worst slack after the upsizing, fast corner: setup +5.211 ns, hold +0.069 ns
   fix_repair2.log:eco: repair round 2: 4 cells added, 4 cells resized, 4 nets added, 16 nets routed again
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 129.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 4.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 6.
   fix_repair2.log:[INFO DRT-0199]   Number of violations = 0.
   fix_repair2.log:eco: repair round 2: 0 diodes beside partition and SRAM pins
   fix_repair2.log:eco: repair round 2: 0 antenna diodes added
   fix_repair2.log:eco: wrote build/ppi_top/fix_work/repaired2.odb
   fix_extract3.log:PASS  parasitics   3 of 3 items passed, 74 s
   fix_repair3.log:eco: worst slack before, slow corner: setup +0.027 ns, hold +0.278 ns
   fix_repair3.log:eco: worst slack before, fast corner: setup +5.211 ns, hold +0.068 ns
   fix_repair3.log:eco: worst slack after the repair, slow corner: setup +0.027 ns, hold +0.278 ns
   fix_repair3.log:eco: worst slack after the repair, fast corner: setup +5.211 ns, hold +0.068 ns
   fix_repair3.log:eco: worst slack after the upsizing, slow corner: setup +0.027 ns, hold +0.278 ns
   fix_repair3.log:eco: worst slack after the upsizing, fast corner: setup +5.211 ns, hold +0.068 ns
   fix_repair3.log:eco: repair round 3: 0 cells added, 0 cells resized, 0 nets added, 0 nets routed again
   fix_repair3.log:eco: repair round 3: 0 diodes beside partition and SRAM pins
   fix_repair3.log:eco: repair round 3: 0 antenna diodes added
   fix_repair3.log:eco: wrote build/ppi_top/fix_work/repaired3.odb

Clock wires, fill, names and the proof of the finished netlist (``fix_finish.log``; 4 of the 91 lines that
name a clock net routed again are kept). Of the 91 clock nets that end with other wires than release 1.2's,
10 lost theirs in the edit (1,516 of 1,526 kept them into the route); the other 81 were routed again by
the routes after it, and which step rerouted each was not traced:

.. code-block:: text

   eco: 1526 clock nets, 1435 with their release 1.2 wires, 91 routed again
   eco: clock net clknet_4_12_0_core_root_clk_regs routed again
   eco: clock net clknet_3_2_0_core_root_clk_regs routed again
   eco: clock net clknet_5_22__leaf_core_root_clk_regs routed again
   eco: clock net clknet_5_24__leaf_core_root_clk_regs routed again
   eco check: 86 cells in 3 Liberty files
   eco check: 3938 registers, gates and macros matched by name
   eco check: 8782 of 8782 register, gate and macro inputs and output ports proved equal to the new netlist
   eco check: PASS
   eco: wrote build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_1_fill.odb

Own scripts
-----------

The own scripts ran in the clean clone on this layout while its sign-off ran, against an extraction of
their own: ``signoff run signoff/ppi_top_fix.toml --only parasitics --out build/signoff-early/ppi_top_fix``
(``SIGNOFF PARTIAL``, parasitics passed), named by ``TOP_SIGNOFF``; the partition's folder is the clone's
passing ``build/signoff/ppi_bank_spare``. ``own-antenna`` reads only the GDS.

``make own-clock``, which had failed on the layout of ``12c7558`` (core_clk insertion 4.788 ns), passes:

.. code-block:: text

   PASS skew slow: registers from 4.208 to 4.725 ns, mean 4.392, spread 0.518 ns (limit 0.6)
   PASS skew slow bank_ram: 16 sinks, offset -1.008 ns, planned -1.000, worst sink 0.040 ns from plan (limit 0.15)
   PASS skew slow spoke_ram_read: 2 sinks, offset -0.474 ns, planned -0.500, worst sink 0.028 ns from plan (limit 0.15)
   PASS skew slow combine_entries: 3200 sinks, offset -0.045 ns, planned 0.000, worst sink 0.096 ns from plan (limit 0.15)
   PASS skew slow walker_acc: 112 sinks, offset -0.299 ns, planned -0.300, worst sink 0.035 ns from plan (limit 0.15)
   PASS clock_hierarchy slow: insertion core_clk 4.725 ns, pix_clk 0.970 ns, ring_clk 0.985 ns, vid_clk 1.757 ns; 0 insertion and 0 skew checks failed
   PASS skew fast: registers from 1.810 to 2.278 ns, mean 1.914, spread 0.468 ns (limit 0.6)
   PASS skew fast bank_ram: 16 sinks, offset -0.439 ns, planned -0.450, worst sink 0.046 ns from plan (limit 0.15)
   PASS skew fast spoke_ram_read: 2 sinks, offset -0.284 ns, planned -0.230, worst sink 0.055 ns from plan (limit 0.15)
   PASS skew fast combine_entries: 3200 sinks, offset -0.019 ns, planned 0.000, worst sink 0.071 ns from plan (limit 0.15)
   PASS skew fast walker_acc: 112 sinks, offset -0.181 ns, planned -0.140, worst sink 0.062 ns from plan (limit 0.15)
   PASS clock_hierarchy fast: insertion core_clk 2.278 ns, pix_clk 0.418 ns, ring_clk 0.430 ns, vid_clk 0.754 ns; 0 insertion and 0 skew checks failed
   PASS own-clock: insertion core_clk 4.725 ns, pix_clk 0.970 ns, ring_clk 0.985 ns, vid_clk 1.757 ns; 0 insertion and 0 skew checks failed

``make own-antenna``, the strict antenna deck on this layout's GDS (which had reported 22 items, 10 of them
over 220, on the layout of ``12c7558``, and one net at 212.9 on releases 1.0 to 1.2), reports none:

.. code-block:: text

   own-antenna: build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.gds, log build/own/antenna.log
   strict_antenna: running the strict deck on build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.gds with 4 threads, log build/own/antenna/ppi_top.log
   strict_antenna: deck finished in 2296 s with status 0
   PASS strict_antenna: 0 items, 0 within a tenth over the ratio, none further
   PASS own-antenna: 0 items, 0 within a tenth over the ratio, none further

The other scripts:

.. code-block:: text

   PASS own-hold-buffers: ppi_bank 0.54%, ppi_top 2.43%, chip 1.11%
   PASS own-flat-timing: setup WNS 0.027 ns, hold WNS 0.053 ns over 4 sessions
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-reset-x: no control output unknown after reset
   PASS own-floorplan: ppi_bank 61 checks, 0 failed, ppi_top 88 checks, 0 failed

Sign-off
--------

``signoff run signoff/ppi_top_fix.toml -j 7 --record`` in the clean clone, configuration of ``f4dc0c6``
(``signoff.txt`` holds the check lines): ``SIGNOFF PASS``, 31 checks. From its report: setup +0.027 ns at
the slow corner, hold +0.068 ns at the fast; ``equiv`` 3,927 of 3,927 registers' next states and 916 of 916
macro inputs proved equal to the synthesis, ``rtl`` 3,952 of 3,952 registers to the RTL; goals 905 cells
added (at most 905), 719 removed (at most 719), 22,445 nets rerouted (at most 31,418); power 10.23 mW; IR
drop 0.106% (VSS) and 0.069% (VDD).
