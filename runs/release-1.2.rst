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
``signoff run signoff/ppi_bank_spare.toml --release -j 6``  ``bf3e6dc``  SIGNOFF FAIL, mutants 25 of 30 (see below)
``signoff run signoff/ppi_bank_spare.toml --release -j 4``  ``26cfa40``  SIGNOFF PASS, 31 checks (see below)
clean clone, ``make signoff`` (``clean-signoff-1.2``)       ``bf3e6dc``  both SIGNOFF PASS, own 9 of 9, 5 h 21 min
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

``clean-signoff-1.2``: a clone of ``bf3e6dc`` beside the locked copy, so that ``lock`` runs, with an empty
build folder and an empty home folder, ran ``make signoff`` once from 15:24 to 20:45, 5 h 21 min, exit 0.
It built release 1.0's partition and views (52 min), then the top's flow through the 1.1 decay ECO
beside the partition's spare ECO, views and sign-off, then the top's spare ECO and fix, the top's
sign-off and the nine own scripts:

.. code-block:: text

   SIGNOFF PASS ppi_bank_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ppi_top_spare: 32 passed; not applicable: rebuilt, faults
   PASS own-flat-timing: setup WNS 0.173 ns, hold WNS 0.047 ns over 4 sessions
   PASS own-clock: insertion core_clk 4.683 ns, pix_clk 0.971 ns, ring_clk 0.989 ns, vid_clk 1.738 ns; 0 insertion and 0 skew checks failed
   PASS own-hold-buffers: ppi_bank 0.54%, ppi_top 2.44%, chip 1.11%
   PASS own-idle-power: standby 5.863 mW at interval 16 over full load 39.371 mW is 14.9% (limit 15%), interval 1 gives 44.9% and interval 0 12.6%, a sweep takes 8262.930 nJ
   PASS own-scan-shift: ppi_bank 2 chains, ppi_top 12 chains shift cleanly
   PASS own-tm2-spacing: no violation in 1 layouts
   PASS own-antenna: 10 items, 10 within a tenth over the ratio, none further
   PASS own-floorplan: ppi_bank 61 checks, 0 failed, ppi_top 88 checks, 0 failed
   PASS own-reset-x: no control output unknown after reset
   PASS own-checks: all 9 scripts pass

Both runs include ``lock``, ``frozen`` and ``record`` (28 and 29 figures equal); the top's includes
``levels``. Every figure of the clone's top report equals this checkout's; of the partition's, only the
mutant scores differ (90.0% against 86.7%), since the set-aside analysis finished in one run and not the
other. The layouts equal this checkout's byte for byte: the DEF files of the partition's spare layout and
of the top's decay, spare and fixed spare layouts, and the partition's LEF and three Liberty views. The
partition's release 1.0 GDS differs only in the write time of its 204 library and structure headers.

The run took 21 minutes more than the five hours aimed at. Its long branch is the top's flow through
release 1.0 and 1.1 (2 h 34 min, 8 threads), which can start only after the partition's views; the
partition's spare branch (6 threads) ended 1 h 12 min before it. The top's sign-off then took 55 min and
the own scripts 60 min, the idle-power script the longest of them.

The partition's release verdict
-------------------------------

At a release the mutant bar binds the locked testbench alone (26 of 30). It catches 24 of the partition's
30 drawn mutants, and four survivors (8, 9, 19 and 28) are real, so the release passes only when the
command's own analysis sets aside both mutants 1 and 15, each of which changes only a RAM's pins while it
is idle. That analysis runs ABC's ``pdr`` under ``prlimit --cpu=10`` (the command lines stand in each
run's ``mutants/proofs`` folder), and the spare configuration's ``patience = 4`` does not raise it. The
ordinary run passes the bar with 26 of 30, since the partition's pin testbench also catches 19 and 28.

Six release runs of the partition, with the same RTL, testbench and draw, give these CPU times for the
two analyses (ABC's own figure; "stopped" is an empty log, which is what a process stopped at its CPU
limit leaves):

===============================================  ===========  ==========  ============  ===========
run                                              mean load    mutant 1    mutant 15     verdict
===============================================  ===========  ==========  ============  ===========
``ppi_bank.toml --release``, 1.1, first          near 20      6.15 s      stopped       25 of 30
``ppi_bank.toml --release``, 1.1, second         near 20      stopped     8.25 s        25 of 30
``ppi_bank.toml --release``, 1.1, third          about 15     6.90 s      7.34 s        PASS
``ppi_bank_spare.toml --release``, 1.2, first    19.6         stopped     stopped       24 of 30
``ppi_bank_spare.toml --release``, 1.2, second   10.3         7.64 s      stopped       25 of 30
``ppi_bank_spare.toml --release``, 1.2, third    8.3          hung        8.20 s        PASS, 27 of 30
===============================================  ===========  ==========  ============  ===========

The second 1.2 run was made at ``bf3e6dc`` with ``-j 6`` beside the clean clone's flow; its one-minute
load averaged 10.3 over the run and 9.9 (5.9 to 13.1) over its mutant phase, against 15 cores, so the
machine was not oversubscribed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3286 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv
           note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 15 (all): rtl/ppi_bank_port.sv:42: gen_port[0].u_port.enable_next stuck at 1
   SIGNOFF FAIL ppi_bank_spare (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The third 1.2 run, at ``26cfa40`` with ``-j 4`` so that fewer of its own simulations share the machine
with the analysis, gave ``SIGNOFF PASS`` with 31 checks (load 8.3 over the run, 9.0 over its mutant
phase). It set aside mutant 15 (8.20 s), but the bar was met in another way: mutants 1 and 9 were
counted as caught because their ``test=standby`` runs were stopped as hung, after 96 s and 179 s, and
only 8, 19 and 28 survived:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4266 s
           note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 8 (all): rtl/ppi_bank_combine.sv:199: ...
           note: survivor 19 (all): rtl/ppi_bank_combine.sv:327: ...
           note: survivor 28 (all): rtl/ppi_bank_combine.sv:329: ...
   SIGNOFF PASS ppi_bank_spare: 31 passed; not applicable: rebuilt, levels, faults

Neither is a hang. The command's own replay lines (``mutants/runs/1.log.cmd`` and ``9.log.cmd``), run
once each by hand at a load of about 8, finished with ``BENCH PASS`` in 56.5 s and 52.3 s of CPU, against
11.9 s for the test without a mutant; both mutants slow the simulation about 4.5 times without changing
its result, and in the earlier runs both reached the end of the test (mutant 9 survived in all five, and
mutant 1 survived or was set aside). The third run's pass therefore rests on two time-outs, which are as
load-dependent as the set-aside analysis, and not on both idle-pin mutants being set aside, which is what
the release needs.

Each analysis takes 6 to 8.3 s of CPU when it finishes and runs past 10 s in the other runs, at loads from
8 to 20. The verdict therefore does not follow the load alone: both analyses sit close to a fixed CPU
limit, and the time that one takes varies from run to run by more than the margin. Why it varies (shared
caches, the host's other work) was not measured. No setting of the configuration reaches the limit, the
locked testbench may not change and the design may not change to remove a mutant, so the partition's
release verdict stays open as a limit of the command, although its third run passed. ``signoff/pending`` carries the item under the
project's own key ``release/ppi_bank_spare:mutants`` with a ``tool:`` reason; a row under the
configuration's own name would fail the ordinary run, in which nothing fails under it. What stands in
is the command's own analysis: each of the two mutants was set aside by it in at least two of the six
runs (mutant 1 in three, mutant 15 in three), and the ordinary run passes the bar.
