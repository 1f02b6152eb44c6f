Release 1.2
===========

Release 1.2 adds spare cells to both levels for later metal-only changes, as a placement-keeping ECO on
the signed-off layouts of release 1.1: 52 clusters in each placement of the partition and 33 at the top,
241 on the chip. Every released cell keeps its place and master, and the pins, outline, clock trees and
closure stay as released. ``rtl/``, ``eco/``, ``constraints/``, the locked testbench and the 1.0 and 1.1
sign-off configurations are unchanged, and ``make signoff-1.0`` and ``make signoff-1.1`` repeat those
releases.

What changed since 1.1
----------------------

* The design plan's Spare cells section gives each level's cluster mix from its netlist, the reach
  (100 um in the partition, 150 um at the top), the query that places the clusters, the tie-off and the
  naming. The cluster counts, 52 and 33, are what the query gives on the released layouts.
* ``flow/lib/spare_eco.tcl`` with ``flow/lib/spare_procs.tcl`` and each level's ``spare_plan.tcl`` is the
  ECO. ``mk/spare.mk`` runs it as the stages ``ppi_bank-spare``, ``ppi_bank-spare_views`` and
  ``ppi_top-spare``, keyed on their inputs' content.
* ``signoff/ppi_bank_spare.toml`` and ``signoff/ppi_top_spare.toml`` sign off the spare layouts, each with
  its level's locked limits, a ``[frozen]`` table against its released layout and goals on the ECO's size.
  The partition's configuration has ``patience = 4``.
* ``make signoff`` signs off release 1.2. It runs the top's flow through the 1.1 decay ECO beside the
  partition's spare ECO, views and sign-off, then the top's spare ECO, its sign-off and the own scripts.
  ``make own-checks`` and ``make handoff`` default to the 1.2 layouts and sign-off folders.
* The own floorplan script checks the spares against the plan (``CHECK_SPARES=1``), and
  ``make spare-check-test`` shows it failing on five broken inputs. ``make spare-tables`` writes the
  cluster tables of the integration notes, and the hand-off carries them as views.
* The integration notes have a Spare cells section with the steps of a metal-only change.

Runs
----

==========================================================  ===========  ==========================================
run                                                         commit       verdict
==========================================================  ===========  ==========================================
``make ppi_bank-spare_views``, ``make ppi_top-spare``       ``83059f8``  layouts and partition views written
``signoff run signoff/ppi_bank_spare.toml -j 8 --record``   ``83059f8``  SIGNOFF PASS, 30 checks
``signoff run signoff/ppi_bank_spare.toml --release``       ``83059f8``  SIGNOFF FAIL, mutants (see below)
``signoff run signoff/ppi_top_spare.toml -j 8 --record``    ``e793428``  SIGNOFF FAIL, one M2.b marker in ``drc``
``make own-checks`` on the first spare layouts              ``e793428``  9 of 9 pass
``make ppi_top-spare_fix``                                  ``dde862f``  the tie net rerouted
clean clone, partition and top stages and partition run     ``43f7aec``  layouts equal, SIGNOFF PASS, 31 checks
``signoff run signoff/ppi_top_spare.toml -j 8 --record``    ``dde862f``  SIGNOFF PASS, 31 checks
``signoff run signoff/ppi_top_spare.toml --release``        ``dde862f``  SIGNOFF PASS, 32 checks
``make own-checks`` on the release 1.2 layouts              ``dde862f``  9 of 9 pass
clean clone, ``make ppi_top-spare_fix``                     ``dde862f``  layout equal to this checkout's
``make handoff`` from an empty hand-off folder              ``54b2128``  PASS, 38 views, 160 s
==========================================================  ===========  ==========================================

The sign-off command was at version 1.6d throughout.

.. code-block:: text

   SIGNOFF PASS ppi_bank_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ppi_top_spare: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS ppi_top_spare: 32 passed; not applicable: rebuilt, faults          (--release)
   PASS own-idle-power: standby 5.863 mW at interval 16 over full load 39.371 mW is 14.9% (limit 15%), interval 1 gives 44.9% and interval 0 12.6%, a sweep takes 8262.930 nJ
   PASS own-floorplan: ppi_bank 61 checks, 0 failed, ppi_top 88 checks, 0 failed
   PASS own-checks: all 9 scripts pass

Hand-off
--------

``make handoff`` ran at ``54b2128`` from an empty ``build/handoff`` on the sign-off folders of the two runs
above, whose layouts, views and constraints it compares with the files that it hands off. It wrote 38
views, the cluster tables of both levels among them, in 160 s:

.. code-block:: text

   handoff: ppi_bank_spare sign-off in build/signoff/ppi_bank_spare: SIGNOFF PASS
   handoff: ppi_bank_spare: 4 layout, view and constraint files match the sign-off run
   handoff: ppi_top_spare sign-off in build/signoff/ppi_top_spare: SIGNOFF PASS
   handoff: ppi_top_spare: 9 layout, view and constraint files match the sign-off run
   PASS port_arcs ppi_bank fast: 280 figures of 141 ports, worst difference 0.000 ns at rd_resp_data[4] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS blackbox: 22 ports, 4 placements in the top's netlist
   PASS sdc_replay ppi_top func: 335 lines as sign-off read them
   PASS port_arcs ppi_top fast: 151 figures of 81 ports, worst difference 0.003 ns at scan_out[7] clock_to_output_max core_clk, 0 over 0.050 ns or unmatched
   PASS handoff: 38 views in build/handoff

The partition's timing views are written one corner a session (``make ppi_bank-spare_views``), so that
the fast view does not take the slow corner's delays: the first clock-to-output arc of the fast view reads
1.31 ns against 1.92 ns in the typical and 3.05 ns in the slow view.

Clean clone
-----------

A clone of the repository beside the locked copy, so that ``lock`` runs, took the build folder of the
clean 1.1 run (``clean-signoff-1.1``) for its 1.0 and 1.1 stages, whose keys match. ``make signoff`` there
built the partition's spare stages and views and ran the partition's sign-off, ``SIGNOFF PASS`` with 31
checks (``lock`` and ``record`` included, 28 figures equal), and built the top's spare stage. Its first
attempt was stopped at 08:43 by a stray kill of its recipe shell and was started again. The second was
stopped once the top's M2.b marker was known, since the top's sign-off of that commit would fail it.
After the fix, ``make ppi_top-spare_fix`` in the clone gave the same layout: the partition's and the top's
DEF files, the partition's LEF and three Liberty views, and the top's fixed DEF all equal this
checkout's. The clone's top sign-off and own scripts were not run, and no single ``make signoff`` ran
every release 1.2 step from a clean clone in this session.

The partition's release verdict
-------------------------------

The partition's release runs at 1.1 failed the mutant bar at machine loads near 20 because the rule
that sets aside a mutant changing only a RAM's idle pins did not finish for mutants 1 and 15. The spare
configuration sets ``patience = 4`` for it. Its release run, made while the machine carried the other
sign-off runs and the clean clone's flow, failed the same way:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 5167 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see .../mutants/mutants.csv
           note: survivor 1 (all): rtl/ppi_bank_port.sv:73: gen_port[0].u_port.macro_write stuck at 0 in '~macro_write', in the logic of gen_port[0].u_port.read_pending
           note: survivor 15 (all): rtl/ppi_bank_port.sv:42: gen_port[0].u_port.enable_next stuck at 1

The one-minute load over the run averaged 19.6 (11.6 to 29.1) and 16.7 over its mutant phase, against
15 cores. The analysis that sets such a mutant aside runs ABC's ``pdr`` under ``prlimit --cpu=10``, and
every proof under ``prlimit --cpu=20``. The command lines in the runs' ``mutants/proofs`` folders show
the same limits with ``patience = 4`` as in the 1.1 runs without it, so patience does not reach this
analysis. In 1.1's passing third run, at a load of about 15, both proved in 6.9 and 7.3 s of CPU time.
In the failing runs and in the spare configuration's ordinary run, the logs of the mutants left as
survivors are empty, which is what a process stopped at its CPU limit leaves. The likely cause is that
CPU time per proof grows on a loaded machine whose cores share their caches, which was not measured, so
the verdict still depends on the load. The ordinary run passes the bar
because it also counts the partition's pin testbench. The cause is the command's fixed limit, which no
setting of the configuration reaches, and the partition's release verdict is open on it. No release run
at a lower load was made in this session.
