Release 1.3
===========

Release 1.3 mends four functional faults that the RTL of releases 1.0 to 1.2 shared, as a functional ECO
of the top level on the release 1.2 layout. The partition ``ppi_bank`` is not touched: its RTL, layout,
views and sign-off are release 1.2's. ``rtl/`` stays release 1.0's; ``make fix-rtl`` applies the release
1.1 patches of ``eco/`` and then the three patches of ``fixes/`` into ``build/fix/rtl``.

What changed since 1.2
----------------------

* ``fixes/recenter_start.patch``: sweep control takes the readout as stopped only in a cycle in which it
  also holds it. The fetch is clocked through the readout's clock gate, whose enable is registered from
  the frame start, so it takes a frame start up to two cycles after the hold falls; sweep control read
  the readout as stopped in those cycles and started a second recenter inside the frame.
* ``fixes/ring_reset_hold.patch``: the register file's acknowledge data and error, and the ring node's
  request direction, register and data, have no reset. Each is held data of a qualified crossing, read
  only after its toggle, so a reset of its source domain no longer changes it while the toggle is in
  flight or being taken. The qualified-crossing reasons of every sign-off configuration now say what the
  RTL does.
* ``fixes/first_beat.patch``: the fetch holds a frame's first beat until both lanes hold two word pairs,
  and the stream loads the first beat with ``pix_tvalid`` low and shows it once the next beat has crossed.
  This covers every frame that starts from an empty FIFO: readout re-enabled, the first frame after a
  recenter, and the first frames after a pixel or core reset.
* The interface specification bounds the pixel-stream rule at 98% of core_clk, counts standby from the
  walker's last spoke, gives the top's full-clear time and two vid-reset behaviours.
* ``flow/lib/eco_plan.py`` and ``flow/ppi_top/eco_fix.tcl`` plan and make the ECO on the release 1.2
  layout; the plan proves each equality that it uses, and ``eco_plan.py --check`` proves the edited and the
  finished netlists equal to the new synthesis. ``eco_fix_split.tcl``, ``eco_fix_antennas.tcl``, two rounds
  of ``eco_fix_repair.tcl`` from sign-off extractions, and ``eco_fix_finish.tcl`` follow, each in a session
  of its own (stages ``ppi_top-fix_extract`` and ``ppi_top-fix``, ``mk/fix.mk``).
  ``signoff/ppi_top_fix.toml`` signs off the result; ``make signoff`` ends with it, and ``make
  signoff-1.2`` repeats release 1.2.

Tests, before and after the mend
--------------------------------

Each test was run on the release 1.1 RTL (``build/eco/rtl``, which releases 1.1 and 1.2 carry) and on
``build/fix/rtl``, at commit ``0077588`` or, for the readout bench's staged-beat test, ``e41ee23``.

==========================================  ==========================================  ====================
test                                        released RTL                                mended RTL
==========================================  ==========================================  ====================
``tests/conversion/tb_sweep_ctrl.sv``       fails (second commit over the band clear)   passes
``tests/conversion/tb_recenter_frame.sv``   fails 9 of 10 cases                         passes 10 of 10
``tests/io/ring_tb.sv``, core-reset sweep   256 of 1,168 requests break the rule        none
``tests/io/crossing_reset.py``              fails: 5 registers reset                    passes: 8 clean
``tests/io/readout_tb.sv``, frame starts    453, 440 and 465 starts with idle cycles    none
                                            (65, 87, 91 MHz)
``tests/io/readout_tb.sv``, staged beat     fails on the stream mutant that drops       passes
                                            ``~waiting``
==========================================  ==========================================  ====================

The decay bench (6 of 6) and the four-state reset simulation pass on ``build/fix/rtl``. The locked
testbench passes on it (``signoff run signoff/ppi_top_fix.toml --only lock,design,bench``, 19 of 19 runs).

Runs
----

=============================================================  ===========  ==========================================
run                                                            commit       verdict
=============================================================  ===========  ==========================================
unit benches and the locked testbench on ``build/fix/rtl``     ``0077588``  all pass (above)
clean clone, ``.ci/run``, empty home folder                    ``e60a471``  ``ci: 5 passed, 0 failed``, 585 s
``signoff run signoff/ppi_bank_spare.toml --release``          ``e60a471``  SIGNOFF PASS, 31 checks, 26 of 30 mutants
``make ppi_top-fix``, first attempt                            ``0077588``  routed with no violation; antenna
                                                                            repair crashed, database not saved
``make ppi_top-fix``, second attempt                           ``e60a471``  stopped in detailed routing (machine
                                                                            replaced), 13,373 violations left
every level rebuilt from an empty build folder                 ``e41ee23``  layouts to release 1.2 written
``make ppi_top-fix``, third attempt                            ``28b9437``  stopped in detailed routing, 23,009
                                                                            violations in its second iteration
clean clone, ``.ci/run``, empty home folder                    ``0813d03``  ``ci: 5 passed, 0 failed``, 927 s
                                                                            beside the fourth attempt
``make ppi_top-fix``, fourth attempt                           ``988a6e7``  stopped in detailed routing, 13,351
                                                                            violations after two iterations
``make ppi_top-fix``, fifth attempt                            ``620bd7c``  stopped in detailed routing; global
                                                                            route overflow 4,613
``make ppi_top-fix``, sixth attempt                            ``80399ab``  routed with no violation; antenna
                                                                            repair crashed after the fanout split
split, antennas, fill, report and GDS by hand, as the stage    ``899ec3b``  see below
``signoff run signoff/ppi_top_fix.toml -j 8``                  ``401a3de``  SIGNOFF FAIL, 20 passed (see below)
``signoff run signoff/ppi_top_fix.toml --only frozen,goals``   ``a04a6f3``  frozen passes; three ECO-size goals pass
``make ppi_top-fix``, seventh attempt                          ``d58f20d``  routed; both proofs pass (8,782 points)
``signoff run signoff/ppi_top_fix.toml -j 8 --record``         ``d58f20d``  SIGNOFF FAIL, 29 passed; slack -0.159
                                                                            ns, electrical (2 capacitance, 1 port)
clean clone, ``.ci/run``, empty home folder                    ``00ffacb``  ``ci: 5 passed, 0 failed``, 976 s
                                                                            beside the eighth attempt
``make ppi_top-fix``, eighth attempt, repair by                ``7ff0f0d``  routed; both proofs pass
``make ppi_top-fix-repair``
``signoff run signoff/ppi_top_fix.toml -j 8 --record``,        ``7ff0f0d``  20 checks done; slack -0.006 ns on one
stopped                                                                     endpoint, electrical passes
``make ppi_top-fix-repair``                                    ``c0876a5``  both rounds; proofs pass
``signoff run signoff/ppi_top_fix.toml``, stopped              ``47155d5``  21 checks done; slack passes; one pin
                                                                            over the capacitance limit
``make ppi_top-fix-finish``                                    ``12c7558``  third round (limits); proofs pass
``signoff run signoff/ppi_bank_spare.toml -j 6``               ``f4506e0``  SIGNOFF PASS, 31 checks
``signoff run signoff/ppi_top_fix.toml -j 14 --record``        ``47155d5``  SIGNOFF PASS, 31 checks
``make own-checks`` on that layout                             ``6813c58``  7 of 9; own-clock and own-antenna fail
clean clone, ``make signoff`` from an empty build folder       ``179f9b7``  partition SIGNOFF PASS (31); stopped
                                                                            by a faulty watcher in the top's decay stage
same clone, ``make ppi_top-fix NUM_CORES=8``, mended stage     ``c0b4242``  built in one go, both proofs pass
same clone, ``.ci/run`` beside it, empty home folder           ``c0b4242``  ``ci: 5 passed, 0 failed``, 1,196 s
``signoff run signoff/ppi_top_fix.toml -j 7 --record``         ``f4dc0c6``  SIGNOFF PASS, 31 checks
own scripts (extraction-only folder, see ``top-fix``)          ``f4dc0c6``  9 of 9 pass
``make handoff``                                               ``f4dc0c6``  FAIL: top Liberty views, 3 of 154
                                                                            figures missing (diode pins)
``make handoff``                                               ``4695c84``  PASS, 38 views
``signoff run signoff/ppi_top_fix.toml --release -j 4``        ``f4dc0c6``  SIGNOFF PASS, 32 checks
=============================================================  ===========  ==========================================

In the clean clone's CI run, coverage of ``ppi_top_fix`` was 98.0% of lines and 95.1% of branches, and 28
of 30 mutants (93.3%) and 19 of 20 control mutants were caught. The survivors were mutant 7 (the bank
wake's owed sweep), mutant 28 (the combining buffer) and control mutant 94 (the stream's ``~waiting``),
which the readout bench's staged-beat test added at ``e41ee23`` now catches.

The ECO
-------

The plan compares the routed netlist of release 1.2 with the synthesis of ``build/fix/rtl`` on 49,152
random vectors, lists every register input whose function changes, and finds where the layout already
holds each net that the new logic needs, taking a buffer tree at its root. In the first attempt it copied
615 cells, moved 4 inputs in place, tied 73 registers that lost their reset high through 73 tie cells, and
removed 706 old cells; the estimate after repair was -0.324 ns setup at one register input. In the second
attempt, which joins new logic at the roots of buffer trees and lets setup repair take its last pass, the
estimate after repair was +0.102 ns setup, +0.240 ns hold (slow) and +0.082 ns hold (fast), with 89
buffers from repair_design. Its detailed route went from 30,573 violations to 13,373 in four iterations of
about 20 minutes, mostly on one thread at each iteration's end.

The third attempt (``28b9437``, every level rebuilt from the committed files on a new machine) put each
copied cell on the nearest site of a removed cell first (290 of 615 within 60 um), and its estimate after
repair was +0.116 ns setup, +0.240 ns hold (slow) and +0.082 ns hold (fast). Its detailed route began with
29,401 violations, as the second's had, and 2,105 nets to route. Read from its database saved before
detailed routing, 4,394 nets with two pins or more had no wires: the nets that the script had cleared
(2,105 with their pins changed, 1,203 of them at copied cells) and about 2,300 more, which were routed in
the release 1.2 layout and whose pins and cells had not changed, such as ``desc_dy[14]`` between the spoke
set-up and the walker. The script clears only nets whose pins changed, so the incremental global route most
likely tore them up; that was not traced in the router.
The pins of the unrouted nets crowd the top's spine between the partitions (x from 1,750 to 1,850 um),
where the two 50 um bins with the most copied cells (88 and 67) were 82% full of cells. That attempt was
stopped in its second iteration (23,009 violations at 70%). From ``988a6e7`` each copied cell moves, cells
with more layout pins first, to the centre of the nearest 20 um bin whose rows stay at or below 70% full.

The fourth attempt (``988a6e7``) moved 421 of the 615 copied cells to such bins; the largest legalizing
move fell from 222 to 108 um, and the estimate after repair was +0.182 ns setup, +0.240 ns hold (slow)
and +0.082 ns hold (fast). Its database before detailed routing still had about 2,500 unrouted nets that
kept their pins, so spreading did not remove the tear-up. Detailed routing went from 26,555 violations to
14,184 and 13,351 in two iterations, as slowly as before, and the attempt was stopped. Its repair also
left one copied driver at fanout 10 against the limit of 8. From ``620bd7c`` the script runs repair_design
again after the hold repair, clears every signal wire once the edits are legal, and routes the whole top
again from a new global route with the flow's settings; the flow's own route of the top went from 11,042
violations to none in five iterations.

The fifth attempt (``620bd7c``) reached the same estimates after repair (+0.182 ns setup, +0.082 ns hold
at the fast corner). Its new global route of all 32,848 signal nets needed all 30 extra iterations and
ended with 4,613 overflow and 4,854,988 um of wire, against 4 iterations, no overflow and 2,583,115 um in
the flow's own global route of the top (31,613 nets). The placement explains it. Read from the databases,
the half-perimeter wirelength of all signal nets rose from 1,862,409 um in release 1.2 to 2,063,496 um
after the edits: 433 layout nets that gained copied loads grew by 112 mm, and nets of the fetch such as
``u_readout/u_fetch/_2540_`` went from 6 to 956 um. The copied cells had been placed at the mean of their
nets' pins, and nets that join buffer trees at their roots, far from the fetch, pulled whole groups of
them about 900 um away. Its detailed route stood at 2,700 violations at 40% of its first iteration
(1,404 in the flow's route) when it was stopped. From ``80399ab`` each copied cell stands at the median,
in each axis, of one point for each of its nets, the median of that net's other pins. Applied offline to
that attempt's database, this took the half-perimeter wirelength of the copied cells' nets from 258,903
to 152,295 um before legalizing; 166 of their 1,130 nets still span more than 300 um, most of them joins
at the roots of buffer trees or at the far logic of the sweep control, the register file and the ring node.

The sixth attempt (``80399ab``) moved 250 of the copied cells to bins at most 70% full (3 found none
within 300 um and were left to the legalizer, whose largest move was 489 um). The estimate after repair
was +0.270 ns setup, +0.240 ns hold (slow) and +0.082 ns hold (fast), with 2,118 nets whose pins changed.
The new global route of all 32,861 signal nets needed 5 extra iterations and ended with no overflow and
2,720,584 um of wire. Detailed routing went from 12,330 violations to 3,891, 3,270, 152, 1 and none in
10 minutes on 14 threads, with 2,104,976 um of wire against 2,012,214 um in release 1.2; the edit added
800 cells and removed 706 before fill. One copied buffer, ``eco_fix_513``, still drove 10 loads against
the limit of 8; the finishing session split it (5 loads to a clone), routed the three touched nets to no
violation, and then crashed in repair_antennas (dbInst::getBBox) on 80 antenna violations, as the first
attempt had after its edit. From ``b526528`` the split runs in a session of its own
(``flow/ppi_top/eco_fix_split.tcl``), which wrote the split database with no violation. repair_antennas
then crashed the same way in a fresh session that only read that database, so the crash does not come
from the edits of the session. From ``899ec3b`` the finishing session puts a diode beside each gate pin
that check_antennas reports (93 pins on 80 nets at first, across the whole top, since all of it was
routed again), legalizes only the diodes, and routes those nets again, up to three rounds. The split and
the steps after it were run by hand with the stage's commands on the sixth attempt's routed database,
since the edit before them is unchanged, and the stage's key was then recorded with
``make ppi_top-fix flow_run_fix=true``.

The sign-off run on that layout (``401a3de``; its lines are in ``runs/top-fix/signoff.txt``) gave
``SIGNOFF FAIL`` with 20 checks passed; failed: equiv, rtl, frozen, power, ir, drc, lvs, slack,
electrical, levels, goals and record. ``equiv`` found 17 of 3,927 registers whose
next states differ from the synthesis of ``build/fix/rtl``: ``u_sweep_ctrl.clear_busy`` and the 16 bits of
``u_sweep_ctrl.interval_count``. The plan had listed five changed inputs in the sweep control
(``setup_hold``, ``state[1]``, ``state[4]`` and the enables of the prescale and timer clock gates) and not
``clear_busy``, whose input follows the next state that the recenter mend changes; ``interval_count`` is
clocked through the timer gate. The plan decides both what changed and which layout nets are equal by
random simulation, and one of the two failed here; which one was not traced. Setup missed by 1.272 ns at
the slow corner on 5 fetch endpoints and hold by 0.079 ns at the fast corner on 3 endpoints at
``first_pending``, after estimates of +0.270 and +0.082 ns made before the whole top was routed again. 33
pins broke the slew limit (worst ``eco_fix_220/A``, 3.342 ns against 2.507), 3 the capacitance limit and
one repair buffer the fanout limit. ``frozen`` failed on 20 exception names that match no change: 19 antenna
diodes that the edit's log lists as removed, and ``u_readout/u_fifo/_2161_``, which the repair resized in
place. From ``a04a6f3`` ``fix_frozen.py`` leaves both kinds out and counts the goals as sign-off does, and a
run of ``--only frozen,goals`` on the same layout passed ``frozen`` (4 of 4) and the goals
``cells_added`` (874), ``cells_removed`` (760) and ``nets_rerouted`` (19,901 of at most 32,862); its two
other goals need figures of checks that it left out. ``rtl`` finds the same 17 registers against the RTL, while the locked bench
(19 of 19), the gate-level simulation (24 of 24), coverage and mutants pass. ``lvs``, ``drc``, ``power``,
``ir`` and ``levels`` could not run, since the partition's sign-off report was not rebuilt on this machine;
``record`` needs a ``--record`` run. Lock, design, size, structure, antenna, placement, crossings, grid,
parasitics, corners, constrained, clocks, sdc, exceptions, routing, coverage, bench, macros, gatesim and
mutants passed.

The seventh attempt
-------------------

Both sign-off findings of the sixth attempt were traced before the seventh. ``eco_plan.py --check`` (added
at ``33138c1``) compares every input of the matched registers, gates and macros and every output port of
two netlists by a combinational miter that ABC proves, with the matched registers' outputs and the ports
as shared inputs. On the netlist of the sixth attempt's layout it found exactly two points that differ
from the synthesis of ``build/fix/rtl``, ``u_sweep_ctrl/clear_busy``'s input and the enable of
``u_sweep_ctrl/u_timer_gate``, and proved the other 8,780; the 17 registers of ``equiv`` are these two
points, the 16 bits of ``interval_count`` being clocked through that gate. Random values had missed the
first, and for the second the plan had taken a layout net whose values matched on every vector but whose
function did not. The plan now proves every equality that it rests on, in the same miter: 7,863 of the 7,864
that it used held at the first attempt, and the one that did not (``clear_busy``'s input keeping its function) made the
input an endpoint. The plan lists 455 endpoints, ``clear_busy`` among them and the two decay gate enables
not, since their function is proved unchanged. ``tests/eco_plan/run.sh`` (in ``make unit``) keeps this: a
pair of one-register netlists that differ only when 128 inputs are all high, on which the random-only plan
listed no endpoint.

On the timing side, the copied cells of the fetch stood 1.1 to 1.4 mm from the registers that they serve:
the median of every pin of a net that a copied cell reads includes the far loads of the buffer tree that
feeds it. From ``d58f20d`` such a net gives its driver's place and a driven net the median of its loads.
The repair before routing works from placement estimates, so the stage now adds a repair on the routed
layout from the sign-off command's own extraction (``signoff run --only parasitics`` on a copy of the
configuration that names the routed database). The antenna rounds run before that extraction, because two
diodes and a reroute had taken one copied net from 296 to 403 fF.

The seventh attempt (``make ppi_top-fix``, 8 threads, at ``d58f20d``) proved the edited netlist equal to
the new synthesis at 8,782 of 8,782 points before routing. The estimate after the edit's repair was
+0.074 ns setup and +0.080 ns hold at the fast corner; the whole top routed from 4,129 violations to none;
804 cells were added and 665 removed before fill; two copied buffers were split and 102 diodes added. On
the sign-off extraction the layout read -1.782 ns setup and -0.033 ns fast hold, and +0.190 and +0.061 ns
after the repair (44 buffers, 12 cells resized, one resize of a release 1.2 buffer taken back since it did
not fit in place); 11 diodes went on the 108 rerouted nets, and the finished netlist was proved equal
again.

Its sign-off (``signoff run signoff/ppi_top_fix.toml -j 8 --record``, layout of ``d58f20d``) gave
``SIGNOFF FAIL`` with 29 checks passed, among them ``equiv`` and ``rtl`` (3,927 and 3,952 registers'
next states proved), ``frozen`` (4 of 4), ``goals`` (923 cells added, 719 removed, 19,792 of 32,952 nets
rerouted), ``drc``, ``lvs``, ``power`` (10.21 mW), ``ir`` (0.098%), ``levels``, ``gatesim`` (24 of 24),
``mutants`` and hold at every corner (+0.061 ns fast, +0.053 ns in shift). Two checks failed:

* ``slack``: setup -0.159 ns at the slow corner on 2 of 8,233 endpoints, ``consume_beat[0]`` to
  ``raw_data[10]`` in the fetch, through a chain of repair buffers and copied gates that each drive 120 to
  200 fF. The repair had read +0.190 ns before its own 108 nets were routed again.
* ``electrical``: two repair buffers over the capacitance limit (``fanout14376/X`` 348.8 fF and
  ``u_sweep_ctrl/fanout14387/X`` 340.9 fF against 300), and ``pix_tready``, whose copied loads joined the
  port's net ahead of the delay cell behind it (``port_buffers``).

From ``00ffacb`` the repair runs twice, each time on a new sign-off extraction of the routed result, with
a setup margin of 0.4 ns. repair_design judges nets by the estimator's parasitics and, with none, by wire
load models, and it had left six copied drivers over the slew limit; so each ECO driver still over a slew
or capacitance limit, read on the sign-off parasitics with limits 10% tighter, takes the next drive
strength of its kind or, for a nand3 or nand4 (one size only), a buffer beside it that takes its loads.
New loads of an input port join after the buffer or delay cell behind it.

The eighth attempt
------------------

The eighth attempt (``make ppi_top-fix`` at ``00ffacb`` on 6 threads beside the seventh's sign-off)
edited, split and added 120 diodes as the seventh had; its first repair session then stopped twice, on an
instance name from the limits report without the database's bracket escapes and on inserting a buffer by
odb calls (a null net once the loads had moved). A third try that estimated every net from the placement
and read the sign-off parasitics over the estimates, so that repair_design would act, took the round's
setup from +0.414 to -1.282 ns on its own reading and was stopped. From ``7ff0f0d`` a driver over a limit
is only upsized, and ``make ppi_top-fix-repair`` runs the repair rounds, fill and names and the final report
again from ``antennas.odb``; it ran on 14 threads, and the stage key was then recorded with
``make ppi_top-fix flow_run_fix=true``. Round 1 read -1.206 ns setup and -0.034 ns fast hold before and
+0.414 and +0.062 ns after the repair, but six release 1.2 buffers of the fetch that it had sized had no
room in place and took their old masters back, which left +0.034 ns; it added 54 buffers, routed 150 nets
again and added 6 diodes. Round 2, on a new extraction, read -0.321 ns, +0.223 after the repair and -0.031
after taking back one more size; 4 buffers, 17 nets, 5 diodes. The finished netlist was proved equal again.

Its sign-off (``signoff run signoff/ppi_top_fix.toml -j 8 --record`` at ``7ff0f0d``) was stopped after 20
checks had finished, to free the machine for the next repair: lock, design, size, structure, crossings,
placement, antenna, equiv, grid, parasitics, electrical (19 of 19, the capacitance and port-buffer items
included), corners, frozen, bench, coverage, constrained, clocks, sdc, exceptions and routing passed, and
slack failed on one item, setup at the slow corner, -0.006 ns on one of 8,233 endpoints
(``consume_beat[1]`` to ``raw_data[8]``). Hold passed at every corner. The sign-off read 0.025 ns better
than round 2's own reading.

From ``c0876a5`` release 1.2 cells are dont_touch during the setup repair, so that it buffers and sizes the
ECO's cells instead of buffers that have no room. Tried on the eighth attempt's ``antennas.odb`` outside the
build folder, the two rounds read +0.216 ns after round 1 and -0.099 ns before and +0.207 ns after round 2,
with nothing taken back.

The layout of record
--------------------

``make ppi_top-fix-repair`` at ``c0876a5`` (10 threads) ran both repair rounds again from the eighth
attempt's ``antennas.odb`` with release 1.2 cells dont_touch for the setup repair, and gave the same
readings as the trial (+0.216 and +0.207 ns; 54 and 5 buffers, 8 and 2 diodes). Its sign-off
(configuration of ``47155d5``, stopped after 21 checks) passed slack (42 of 42 items) and failed
``electrical`` on one pin: ``u_sweep_ctrl/fanout14427/X``, a ``buf_1`` that the second round's
repair_design had added, at 383.3 fF against 300 once its net was routed. From ``12c7558``
``make ppi_top-fix-finish`` runs a third round on a new extraction that only upsizes drivers over a limit
(``REPAIR_LIMITS_ONLY``), then fill, names and the final report. It read +0.101 ns setup and +0.060 ns fast
hold and upsized that buffer to ``buf_8``; the finished netlist was proved equal at 8,782 of 8,782 points.
The stage key was recorded with ``make ppi_top-fix flow_run_fix=true`` after each of these runs.

``signoff run signoff/ppi_top_fix.toml -j 14 --record`` on that layout gave ``SIGNOFF PASS``: 31 checks
passed, ``rebuilt``, ``faults`` and ``record`` not applicable (its lines are in ``runs/top-fix/signoff.txt``;
``record`` wrote 27 figures to ``runs/signoff.csv``). Setup +0.101 ns (slow), hold +0.060 ns (fast), 938
cells added, 719 removed, 19,947 nets rerouted, 2,133,640 um of wire, 10.21 mW, IR drop 0.104%.
``signoff run signoff/ppi_bank_spare.toml -j 6`` in the same session gave ``SIGNOFF PASS`` (31 checks).

Not run for release 1.3 when this was written: the own scripts on this layout (``make own-checks`` was
started after the sign-off), ``make handoff``, the strict antenna deck on the new GDS, the top's
``--release`` run, and ``make ppi_top-fix`` from an empty folder in one go.
