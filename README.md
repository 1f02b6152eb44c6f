# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-fix/top_layout.png" alt="ppi_top routed after the release 1.3 ECO, cells coloured by unit" width="360">

## Status

**Release 1.3: four functional faults mended as an ECO on the release 1.2 layout (`runs/release-1.3.rst`).**
The RTL of releases 1.0 to 1.2 shared four faults, each now with a unit test that fails on the released
RTL and passes on the mended one:

| fault | mend (`fixes/`) | test |
|---|---|---|
| a recenter committed during another's band clear cleared its band inside the frame read between them | sweep control takes the readout as stopped only in a cycle in which it also holds it, since the gated fetch takes a frame start up to two cycles after the hold falls | `tests/conversion/tb_sweep_ctrl.sv`, `tb_recenter_frame.sv` |
| a core reset in the last ring cycles of an access answered `RING_STATUS_OK` with data 0 | the register file's answer (acknowledge data and error) has no reset | `tests/io/ring_tb.sv`, `tests/io/crossing_reset.py` |
| a ring reset could clear the request fields inside the core cycle that decodes them | the ring node's request direction, register and data have no reset | `tests/io/crossing_reset.py` (structural) |
| a frame that started from an empty pixel FIFO paused after its first beat | the fetch holds a frame's first beat until both lanes hold two word pairs, and the stream shows it once the next beat has crossed | `tests/io/readout_tb.sv` |

`rtl/` stays release 1.0's; `make fix-rtl` applies the release 1.1 patches of `eco/` and then `fixes/` into
`build/fix/rtl`, which the unit benches, CI and the release 1.3 configuration read. The partition is not
touched: its RTL, layout, views and sign-off are release 1.2's. At the top, `flow/lib/eco_plan.py` compares
the routed netlist of release 1.2 with the synthesis of the mended RTL, lists every register input whose
function changes, and finds where the layout already holds each net that the new logic needs. Random
values suggest both; every equality that the plan uses is then proved by ABC on a combinational miter of
the two netlists, and one that is not proved is dropped. `flow/ppi_top/eco_fix.tcl` removes the old logic
behind the changed inputs, copies the new cells in, ties the 73 registers that lost their reset high,
places each copied cell by its drivers and loads, repairs on estimates, proves the edited netlist equal to
the new synthesis (`eco_plan.py --check`, every input of the matched registers, gates and macros and every
output port), puts a diode beside partition and SRAM pins that have none near them, and routes the
whole top again except the clock nets, which keep their release 1.2 wires. `eco_fix_split.tcl` splits
copied drivers over the fanout limit, `eco_fix_antennas.tcl` adds antenna diodes, and three rounds of
`eco_fix_repair.tcl` each extract the routed layout with the sign-off command and repair from that
extraction, setup, hold, slew and capacitance in the first two and only slew and capacitance in the third;
`eco_fix_finish.tcl` reports the clock nets that kept their wires, fills, renames and proves the finished
netlist equal again (stage `ppi_top-fix`, `mk/fix.mk`). The sign-off's `equiv` and `rtl` proofs of the routed netlist are the checks of record.

**Release 1.3 top: `SIGNOFF PASS` (31 checks) on the mended layout, all nine own scripts pass, the `--release`
run and `make handoff` pass.** The layout is stage `ppi_top-fix` as committed from `c0b4242`, built in one go by `make ppi_top-fix NUM_CORES=8` in a clean clone (`runs/top-fix/record.rst`).
Its figures come from that clone's runs with the configuration of `f4dc0c6`.

What stands:

- Each test fails on the released RTL and passes on the mended one (`runs/release-1.3.rst`). The unit
  benches, the four-state reset simulation and the decay testbench pass on `build/fix/rtl`.
- The locked testbench passes on the mended RTL (19 of 19 runs). In CI at `00ffacb`, coverage was 98.0% of
  lines and 94.9% of branches.
- `.ci/run` in a clean clone with an empty home folder passed at `e60a471` (585 s), `0813d03` (927 s),
  `00ffacb` (976 s, beside an ECO run) and `c0b4242` (1,196 s, beside the top's flow on 8 threads), each
  `ci: 5 passed, 0 failed`.
- The partition's sign-off, `signoff run signoff/ppi_bank_spare.toml`, gave `SIGNOFF PASS` (31 checks) in
  the clean clone (below); its `--release` run passed in the previous session.
- The ECO proves what it uses: the plan proved the 7,866 equalities of its last attempt and listed 455
  changed register inputs; the edited netlist was proved equal to the new synthesis at all 8,782 compared
  points before routing, and the finished one again after it. Release 1.2 cells keep their places
  (`frozen`), 1,435 of the 1,526 clock nets end with their release 1.2 wires, and 80 diodes stand beside
  partition and SRAM pins besides the 99 that the antenna rounds add. Three repair rounds from the sign-off
  command's extraction read setup -1.453 ns before the first and +0.027 ns after the last.
- `signoff run signoff/ppi_top_fix.toml --record` on it: `SIGNOFF PASS`, 31 checks passed and `rebuilt`, `faults` and `record` not applicable (`runs/top-fix/signoff.txt`; `record` wrote 27 figures to `runs/signoff.csv`). Among them `equiv` and `rtl` (3,927 and 3,952 registers' next states proved), `frozen`, the goals (905 cells added, 719 removed, 22,445 nets rerouted), setup +0.027 ns at the slow corner and hold +0.068 ns at the fast, `electrical` (19 of 19), `drc`, `lvs`, `antenna`, `power` (10.23 mW), `ir` (0.106%), `levels`, `gatesim` (24 of 24) and `mutants`.
- `make own-checks`' nine scripts pass on this layout (run in the clean clone against an extraction-only
  sign-off folder of the same layout and configuration, `runs/top-fix/record.rst`): flat timing (setup
  +0.027 ns, hold +0.053 ns), clock (core_clk insertion 4.725 ns, registers spread 0.518 ns slow and
  0.468 ns fast, every scheduled group within 0.096 ns of plan), hold buffers (1.11% of the chip), idle
  power (14.9%: 5.902 of 39.485 mW), scan shift, TopMetal2, strict antenna (no item), floorplan and reset.
  On the layout of `12c7558` the clock script had failed one skew check (insertion 4.788 ns), since the
  ECO had routed the clock nets again with every signal net, and the strict antenna deck had reported 22
  items, 10 over 220, since edits had moved partition inputs to nets without diodes and nets into the
  partitions and SRAMs had been routed again.
- The top's `--release` run (`signoff run signoff/ppi_top_fix.toml --release -j 4 --out
  build/signoff-release/ppi_top_fix`, configuration `f4dc0c6`): `SIGNOFF PASS`, 32 checks, `record` among
  them (29 of 29 figures equal to `runs/signoff.csv`); `runs/top-fix/release.txt` holds its check lines.
- `make handoff` from these runs passes in the clean clone at `4695c84` (85 s): 38 views, each Liberty
  view within 0.005 ns of its level's timing at every corner. Its first run failed on the top's three views:
  the comparison counted the pins of antenna diodes that the ECO put on the `core_rst_n`, `pix_rst_n` and
  `ring_rst_n` nets as endpoints of the reset ports' max delay, with no clock; from `4695c84` it passes
  over diode pins and compares every other endpoint as before.

The clean clone: `make signoff` started at `179f9b7` in an empty build folder at 15:35. While the partition's flow ran, the
clone was moved to `c0b4242`; the commits between change only the inputs of the `ppi_top-fix` stage and the
README. It built the partition and its views, `signoff run signoff/ppi_bank_spare.toml` gave `SIGNOFF PASS`
(31 checks), and the top's flow ran through the release 1.0 closure. At 18:40 a watcher script that was meant to stop the run after
`ppi_top-fix` matched its own recipe's text and stopped it inside the decay stage. `make ppi_top-fix
NUM_CORES=8` then continued: every earlier stage was unchanged by key, the decay stage ran again from its
start, and the spare ECO, its fix, the extraction, the synthesis and the ECO stage ran in one go (19:40 to
21:08). `fix-frozen` then wrote the goals of the new logs into `signoff/ppi_top_fix.toml` (`f4dc0c6`: 905
cells added and 31,418 nets rerouted at most, against 938 and 32,967 before; the exceptions unchanged), and
the top's sign-off, its `--release` run and the own scripts ran by hand from that commit. So no single
`make signoff` has run from an empty folder to its end at one commit for release 1.3; that run stays open.

The table of targets for release 1.3. Its figures come from the runs in the clean clone named above
(run record `runs/top-fix`), made with the configuration of `f4dc0c6` on the layout of `c0b4242`'s stage.

| target | limit | measured | run | state |
|---|---|---|---|---|
| partition sign-off (release 1.2's layout) | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | clean clone, `179f9b7` configuration (unchanged since) | met |
| top sign-off, `frozen` included | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks; every release 1.2 cell kept or listed | `top-fix` | met |
| top `--release` run | `SIGNOFF PASS` | `SIGNOFF PASS`, 32 checks | `top-fix` | met |
| the mended RTL at the routed netlist | `equiv` and `rtl` prove it | proved: 3,927 and 3,952 registers' next states, 29 outputs, 916 macro inputs | `top-fix` | met |
| ECO size, top (goals written from the stage's logs) | at most 905 cells added, 719 removed, 31,418 nets rerouted | 905 added, 719 removed, 22,445 rerouted | `top-fix` | met |
| setup and hold | no negative slack | +0.027 ns setup (slow), +0.068 ns hold (fast) | `top-fix` | met, with little setup margin |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.725 ns slow | own scripts, `top-fix` | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.518 ns slow, 0.468 ns fast | own scripts, `top-fix` | met |
| scheduled groups within 150 ps of plan, both corners | 0.15 ns | worst 0.096 ns (combine_entries, slow) | own scripts, `top-fix` | met |
| flat timing, both modes and corners | no negative slack | +0.027 ns setup, +0.053 ns hold | own scripts, `top-fix` | met |
| hold buffers | under 10% of cell area | 1.11% of the chip | own scripts, `top-fix` | met |
| standby power, decay on at interval 16 | at most 15% of full load | 14.9% (5.902 of 39.485 mW) | own scripts, `top-fix` | met |
| strict antenna deck | no item over 220 | no item | own scripts, `top-fix` | met |
| scan shift, reset, TopMetal2, floorplan | every own script | pass | own scripts, `top-fix` | met |
| `make handoff` | PASS from passing sign-off runs only | PASS, 38 views, at `4695c84` | `top-fix` | met |
| `make signoff` from a clean clone in one go | `SIGNOFF PASS` at both levels, every own script | not run to its end at one commit (see above) | clean clone | open |

### Release 1.2

Release 1.2 adds spare cells in both levels for later metal-only changes (`runs/release-1.2.rst`). The
spares are placed as an ECO on the signed-off layouts of release 1.1, keeping every placed cell, the
pins, the outline and the closure: 52 clusters in each placement of `ppi_bank` and 33 in `ppi_top`, 241
on the chip, so that every register lies within 100 um (partition) or 150 um (top) of a cluster's centre.
One `make signoff` in a clean clone of `bf3e6dc` beside the locked copy, from an empty build folder,
built releases 1.0, 1.1 and 1.2 in 5 h 21 min and gave `SIGNOFF PASS` for `signoff/ppi_bank_spare.toml`
(31 checks, `lock`, `frozen` and `record` included) and `signoff/ppi_top_spare.toml` (32 checks, `levels`
too), with all nine own scripts passing and layouts equal to this checkout's (run `clean-signoff-1.2`).
The top's `--release` run gives `SIGNOFF PASS` (32 checks). The stage `ppi_top-spare_fix` reroutes one tie
net in which the kit's deck had found a Metal2 corner spacing on the first spare layout. Standby with
decay on at interval 16 stays at 14.9% of full load (5.863 of 39.371 mW). `make handoff` passes with the
views of both levels. At release 1.2 the partition's `--release` verdict varied by run (24 and 25 of 30
against 26 in two runs, `SIGNOFF PASS` in a third that rested on two time-outs); the release 1.3 session's
run passed cleanly (above). The clean clone's run took 21 minutes over the five hours aimed at.

Each level's spare ECO takes out only the filler cells under its new cells, ties every spare input low
through tie cells of its own cluster (at most 8 inputs a tie) and leaves the outputs open. Spare
registers and clock gates have their clocks tied too, so nothing new toggles and no endpoint is added.
The partition's abstract is byte for byte release 1.0's, and its Liberty views differ only in their area.
At the top, 957 cells were added and 721 nets rerouted; in the partition, 1,144 cells and 664 nets (the
sign-off's counts). The largest timing move is the top's worst setup path in the walker, 34 ps lower at
+0.490 ns, because nets of `u_update_switch` beside spare clusters in the spine were rerouted longer
(`runs/spare-cells`).

### Release 1.1

Release 1.1 is a late functional change built as an ECO on the routed 1.0 top. In 1.0 the decay timer
counted inside the conversion clock gate, so any DECAY.interval kept the conversion logic clocked through
standby (63.9% of full load at interval 16, run `standby-decay-10`). The patches in `eco/` move the timer
onto the free core root clock, behind three gates of its own that pass only the edges at which its
registers can change, and open `u_convert_gate` only while a sweep is owed or running. No event at the
ports or registers moves. The same ECO removes 20 clock buffers of the 1.0 layout that drive nets without
loads, among them a chain of 17 `buf_16` ahead of `u_regs_gate` that took 0.29 mW in every mode. The routed
ECO on the 1.0 closure layout added 183 cells, removed 38 and rerouted 414 nets (the sign-off's counts),
kept every other 1.0 cell in place and the pins and outline unchanged. The partition is untouched: its RTL,
flow inputs and stage keys are release 1.0's, and the top's ECO configuration reads the same partition GDS
and views.

The first attempt (run `top-decay-eco`, 16.2%) moved the timer alone. Its breakdown by instance showed the
timer's registers on every edge (0.39 mW between sweeps) and the dead chain (0.29 mW), and the second
attempt removed both. A sweep still costs 8.26 uJ (0.79 mW at interval 16), most of it the four partitions
clocked for the 8,170 cycles of a sweep in tag order, and the margin to the limit is 0.045 mW.

The table below is release 1.2's. Its figures come from the runs named in it, made at commits `83059f8` (partition)
and `dde862f` (top, own scripts) on layouts that the stages of `mk/spare.mk` and `mk/spare_fix.mk`
built from the release 1.1 layouts (`runs/release-1.2.rst`, `runs/spare-cells`), and from the clean clone
of `bf3e6dc` (`clean-signoff-1.2`), the hand-off at `54b2128` and the partition's third release run at
`26cfa40`. Release 1.1's figures stay in `runs/release-1.1.rst`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| partition sign-off, `frozen` included | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks; no released cell moved or removed | `spare-cells` | met |
| top sign-off, `frozen` included | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks, and 32 in its `--release` run | `spare-cells` | met |
| partition `--release` under load | `SIGNOFF PASS` with both idle-pin mutants set aside | release 1.2: `SIGNOFF FAIL` at mean loads of 19.6 (24 of 30) and 10.3 (25 of 30), `SIGNOFF PASS` at 8.3 on two time-outs; release 1.3 session: `SIGNOFF PASS`, 31 checks, both set aside, 26 of 30 | `release-1.2`, `release-1.3` | met at the last run |
| spare clusters and reach | plan: 52 partition, 33 top; 100 and 150 um | 52 and 33; 99.57 and 149.42 um | `spare-cells` (own floorplan) | met |
| ECO size, partition | at most 1,152 cells added, 850 nets rerouted | 1,144 added, 0 removed, 664 rerouted | `spare-cells` | met |
| ECO size, top | at most 957 cells added, 800 nets rerouted | 957 added, 0 removed, 721 rerouted | `spare-cells` | met |
| partition utilization | 53% +- 3 | 53.3% (52.7% at 1.1) | `spare-cells` | met |
| setup and hold | no negative slack | partition +0.173 / +0.053 ns, top +0.490 / +0.047 ns | `spare-cells` | met |
| static IR drop | 1.5% a level | partition 0.006%, top 0.098% | `spare-cells` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.683 ns slow (4.667 at 1.1) | own scripts | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.491 ns slow, 0.468 ns fast | own scripts | met |
| scheduled groups within 150 ps of plan, both corners | 0.15 ns | worst 0.087 ns (combine_entries, slow) | own scripts | met |
| flat timing, both modes and corners | no negative slack | +0.173 ns setup, +0.047 ns hold | own scripts | met |
| hold buffers | under 10% of cell area | 1.11% of the chip | own scripts | met |
| standby power, decay on at interval 16 | at most 15% of full load | 14.9% (5.863 of 39.371 mW) | own scripts | met |
| scan shift, reset, TopMetal2, strict antenna | every own script | pass; antenna one net at 212.9, within 220, as at 1.1 | own scripts | met |
| `make handoff` | PASS from passing sign-off runs only | PASS, 38 views, the cluster tables among them, at `54b2128` | `release-1.2` | met |
| `make signoff` from a clean clone, about five hours | `SIGNOFF PASS` at both levels, every own script | both `SIGNOFF PASS` (31 and 32 checks), 9 of 9 own scripts, layouts equal to these, in 5 h 21 min at `bf3e6dc` | `clean-signoff-1.2` | met, 21 min over the time aimed at |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells, and DRC density is not checked. The sign-off does not see antennas on nets whose
driver only a higher metal joins, so the own script `own-antenna` runs a strict copy of the kit's antenna
deck on the top's GDS (run `strict-antenna`, at commit `75ae098`): one net into spoke RAM 1 reaches 212.9
against the ratio of 200, within the allowance of 220, in the 1.0 and the 1.1 layouts alike.

Weaknesses found and not yet fixed:

- No single `make signoff` has run from an empty build folder to its end for release 1.3: the clean clone's
  run was stopped by a faulty watcher script and finished by hand from the same build (see Status). Release
  1.2's took 5 h 21 min.
- The release 1.3 top routes every signal net again except the clock nets, so its wires are not release
  1.2's and the ECO-size bound on rerouted nets counts nearly every net. Of the clock nets, 91 of 1,526 end
  with other wires than release 1.2's; which routing step tore up the 81 that kept their pins was not
  traced. On a small block the detailed router routed again the two clock nets that carry a non-default
  rule, with no other net cleared, and kept the rest. repair_antennas, which crashed on this layout, is
  replaced by one diode beside each reported gate pin, and the diodes beside partition and SRAM pins are
  put where no diode of the net stands within 40 um, by distance alone, not by the deck's figures. Setup
  has 0.027 ns at sign-off to spare and fast hold 0.068 ns; the repair's own reading after its last round was
  +0.027 ns.
- The repair rounds' limit passes read limits 10% tighter through a design-wide constraint, so a driver
  that they upsize is pushed up to three sizes (one buffer went from `buf_1` to `buf_8`), and nine copied
  nand3 and nand4 drivers that have no larger size stay above the tighter slew limit (sign-off passes them
  against the real one). Inserting a buffer by odb calls in the repair session failed (a null net), so
  none is inserted there.
- `flow/lib/eco_plan.py` proves what it uses, but it still chooses among layout nets by value, without
  their places; new loads may join a buffer tree far from them, and the copied cells of the fetch stand
  where the spine has room, so the fetch's new paths carry long wires that the repair rounds buffer.
- The fault of a ring reset at a request decode is covered by the structural check alone
  (`tests/io/crossing_reset.py`); no simulation models the reset reaching each flop at its own time.
- The I/O benches' synchronizer model takes a change at once when it is older than 10 ns, the crossings'
  max delay. The in-reset flags that a raw reset sets are bounded by their domain's period instead, so for
  them the model is tighter than the constraints.
- `tests/conversion/tb_recenter_frame.sv` runs no walker, updates or decay, its partitions run on an
  ungated clock, and CONTROL.readout_enable rising in the cycle of a commit is not tested. The readout
  bench's staged first beat lasts about one pix_clk cycle, so only about a fifth of its swept resets meet it.
- While the stream holds a frame's first beat back, `pix_tuser` is high with `pix_tvalid` low for about a
  cycle, which the stream protocol allows. The first beat of a frame now also waits for two word pairs in
  each lane, so the pause between frames, which the specification does not bound, grows by a few cycles.
- The partition's `--release` bar needs mutants 1 and 15 (each changes only a RAM's idle pins) set aside, by
  an analysis that runs under a fixed CPU limit of 10 s that `patience = 4` does not raise. The last run
  (release 1.3 session, mean load about 7) set both aside and passed; at release 1.2 two of three runs failed
  at higher loads, so a loaded machine can still fail it (`runs/release-1.2.rst`).
- The clean clone's `make signoff` took 5 h 21 min, 21 min over the five hours aimed at. Its long branch
  is the top's flow through releases 1.0 and 1.1 (2 h 34 min), which waits for the partition's views; the
  top's sign-off (55 min) and the own scripts (60 min) follow it. The main checkout's 1.1 partition
  sign-off folder was overwritten by an interrupted run; the clean 1.1 build keeps it.
- The top's worst setup path in the walker lost 34 ps (+0.490 ns), because nets of `u_update_switch`
  beside spare clusters in the spine were rerouted with more load, and core_clk insertion grew 16 ps
  (4.683 ns), because the router rerouted clock nets of the readout gate's branch beside clusters (a flat
  trace at both releases, `runs/spare-cells/record.rst`); the partition's abstract and port timing are
  unchanged.
- The top's `final` stage hashes the partition's GDS into its key, and that GDS carries its write time in
  its library and structure headers. A partition rebuilt from the same inputs in the clean clone of
  release 1.2 differs from this checkout's only in those 204 header records, yet gave the top's `final`
  stage a new key, so every top stage from `final` on reruns after any partition rebuild. The key was not
  changed, since that would rerun every released top stage here.
- The spare cover's reach has almost no margin (99.57 of 100 um, 149.42 of 150 um), and a greedy cover on
  a slightly different set of rows gave other counts (48 and 36), so the counts are fixed by the query on
  these layouts.
- Standby with decay on meets its target with little margin: 5.858 mW against the 5.903 mW that 15% of
  full load allows. The timer gate hangs on the core root's first buffer behind five delay cells and an
  839 um wire, which see every edge and take about 0.035 mW; `runs/top-decay-gates` says how to move that
  delay below the gate. A sweep's 8.26 uJ is left as it was.
- The clean-clone run ran the eight own scripts of `75ae098`; the ninth, `own-antenna`, ran on that clone's
  GDS beside it with the script of `d13221c`. The `--release` runs were not repeated in the clone, and the
  clone's `lock` check was not applicable, since the locked copy is not beside a clone made elsewhere.
- The timer gate's registers arrive up to 0.2 ns after the ordinary registers' mean at the fast corner,
  because its delay cells scale differently from the tree buffers they stand in for; hold repair added 24
  buffers on paths into them.
- The formal comparison of the gated decay timer with a free-running copy (`tests/decay/formal/run.sh`,
  review row D8) compares the timer's three outputs into sweep control, not every port of
  `ppi_sweep_ctrl`: the whole module stayed undecided after 1,200 s with `abc pdr`. The rest of the module
  is the same text in both copies, which the script checks. The proof closes by k-induction only with
  lemmas that tie the two copies' timer registers, so its mutant is refuted by a lemma rather than at an
  output, and an enable held open is invisible to it (that costs power only, and the probed decay build
  catches it).
- In releases 1.0 to 1.2, one net into spoke RAM 1, most likely `A_DIN[22]`, has an antenna ratio of 212.9
  under the strict deck against 200, within the 220 that may stand; no diode was added to those layouts.
  Release 1.3's strict deck reports no item.
- `decay_pending` in the gate enable changes no port: sweep control forms its start in the timer. A mutant
  without it, one that holds the enable high (the ECO draw's control survivor 109, in both attempts),
  and each of the three timer gate enables held high are caught only by the probed decay build
  (`tests/bench/wake_mutants.sh`).
- The readout fetch registers, the top's latest, arrive 0.061 ns later after the ECO (4.667 against 4.606 ns)
  under an untouched gate; the likely cause, coupling and load of the ECO's new wires at the foot of the
  spine, was not confirmed.
- The decay testbench shares its clock, reset and port set-up with the locked bench, which it cannot call.
- The closure round's figures are calibrated on one layout: the partition's ordinary registers 2.063 ns
  behind its pin (against the tree step's 2.21 ns), the partitions 0.12 ns below the latest register, and a
  0.05 ns allowance for padding swaps. A new partition layout needs them measured again. Its own estimates
  of the accumulators' arrival were 0.14 ns early against the extraction in run `top-subtree`, and the
  cause was not found.
- The interface specification gives no bound on the pause between frames with `pix_tready` held high. An
  earlier text promised at most one idle cycle; with pix_clk at the core rate and update traffic, a bench
  probe saw 11 to 14, since a frame starts only when the previous frame's reads have all returned. No bench
  run checks a figure.
- Partition mutants 19 (a clean write-back candidate taken as dirty) and 28 (the write-back pointer's upper
  half) are caught only by the partition's pin testbench: 19 rewrites identical data inside the read grant
  bound, and 28 leaves a decayed word stale for about 1.5 us, less than the bench's uncertainty on the
  decay timer. Mutants 8 and 9 change no port, and mutants 11 and 27 of an earlier top draw change no
  output that the specification fixes; `runs/bench-mutants` and `runs/bench-write-back` give the reasons.
- The partition wake check in the RTL (`ppi_bank_wake`) does not stand down in test mode; with a
  gate-level partition its scan chains drive the credit outputs in shift, so the bench turns assertions
  off over the shift of `shift_macros` and on again after the resets that follow.
- The top's two survivors of the full draw change no port: `u_bank_wake.sweep_owed` stuck at 1 keeps a
  partition's gate open (the probed build's `standby_wake` catches it, `tests/bench/wake_mutants.sh`), and
  a `word_clear_miss` term of partition 3 adds a redundant zero write (the probed build's zero-write count
  in `clear_held_words` catches it).
- The fast-corner offsets of the schedule are the slow ones scaled by 0.45, the partition's fast-to-slow
  insertion ratio; the tree step's own report of the fast corner rests on wire estimates that do not
  change with the corner.
- The sign-off bench cannot look inside the design, so the gate, partition-pin, macro-enable and zero-write
  checks live in the probed builds (`BENCH_PROBED=1 tests/bench/run_bench.sh`, `DECAY_PROBED=1
  tests/decay/run.sh`), which are not part of the sign-off. The locked bench's runs take about 100 s
  together, over the 40 s that the sign-off advises.
- `fast_display` runs pix_clk at 137 MHz, outside the 65 MHz of the display pattern, so that the pixel FIFO
  runs empty at every pointer value; the specification sets no upper bound on pix_clk.
- The closure round redefines the padding cell table (`pad_cells`) with figures for heavier loads instead
  of taking a table argument in the shared clock procedures.
- The top's final stage is keyed on the partition's GDS as a file, and a GDS carries the date of writing
  in its library and cell headers, so a partition rebuilt with identical geometry reruns the top from its
  final stage; the results are not affected.
- After a pixel-side reset the core side finishes the interrupted frame and discards its beats, so the
  first new frame starts one frame later than the earliest possible.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification's structure: data flow, floorplan, clocking, power and the derived budgets |
| `doc/interface.rst` | ports, registers, arithmetic, credits, clears, recentering, resets: what you verify against |
| `doc/design_review.rst` | the plan's review table, the standby gating review and the protocol-model findings |
| `doc/integration.rst` | what the chip top must provide and what it receives |
| `runs/` | the run table (`runs/README.rst`) and a record of each run that decided something |

## Tools

You need the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
Yosys with `read_slang`, SymbiYosys with Yices 2 (`sby`, `yices-smt2`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 platform
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. `make model` also needs Debian's
`rumur`, which it does not install.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It regenerates the reference model's cases and checks the sine/cosine bound, runs the unit benches on the
release 1.3 RTL (`build/fix/rtl`; the decay testbench, the formal comparison of the decay timer, the strict
antenna script on known reports and the ECO plan and check on small netlists among them), `signoff run
--only lock,design,bench` of the partition and `--only lock,design,bench,coverage,mutants` of the release
1.3 top (`signoff/ppi_top_fix.toml`), the four-state reset simulation, the flow through global placement
of the partition with its floorplan check, and `signoff run --early` at both levels. The sign-off checks
run in one lane and the rest in another, side by side, with 7 sign-off and 4 flow threads; each lane's log
is printed when both have ended (`build/ci/lane_1.log`, `lane_2.log`). It ends with a line
`ci: N passed, M failed`. In a clean clone of `00ffacb` with an empty home folder, `.ci/run` took 976 s
(`ci: 5 passed, 0 failed`).

| target | what it does |
|---|---|
| `make ci` | the CI steps above |
| `make cases` | the reference model's case files and the recursion error check |
| `make model` | the combining buffer's Murphi models (rumur), outside CI |
| `make fix-rtl`, `make eco-rtl` | the release 1.3 RTL in `build/fix/rtl` (the patches of `eco/`, then `fixes/`), and the release 1.1 RTL in `build/eco/rtl` |
| `make ppi_bank-final`, `make ppi_top-final` | a level through routing and GDS, restarting from the first stage whose inputs changed |
| `make ppi_top-fix` | the release 1.3 ECO of the top (`mk/fix.mk`): the mended RTL's synthesis, the sign-off extraction of the release 1.2 layout, and the stage that edits, routes, repairs and finishes it, each keyed on its inputs and built with everything it needs |
| `make fix-frozen` | writes the `[frozen]` exceptions and ECO-size goals of `signoff/ppi_top_fix.toml` from the stage's logs; `make fix-frozen-check` fails if the committed configuration differs |
| `make signoff` | release 1.3 from a clean checkout: the partition to its release 1.0 views, then the top's flow through the release 1.1 decay ECO beside the partition's spare ECO, its views and `signoff run signoff/ppi_bank_spare.toml`; then the top's spare ECO, the release 1.3 ECO, `fix-frozen-check`, `signoff run signoff/ppi_top_fix.toml` and the nine own scripts |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the earlier releases' sign-offs and own scripts on their layouts |
| `make own-checks` | the nine own scripts on release 1.3 (`make own-clock` and the like run one) |
| `make ppi_top-picture VARIANT=fix STAGE=6_final CLOCK=1` | a layout picture by unit, with the clock nets' flight lines, in `build/pictures` |
| `make handoff` | the hand-off views of release 1.3 after `make signoff`, only from passing sign-off runs: GDS, netlists (and the top with the partition as a black box), SPEF and Liberty at three corners, LEF, both modes' SDC, the skew schedule report at both corners and the spare cluster tables, each Liberty view checked against its level's timing |
| `BENCH_PROBED=1 tests/bench/run_bench.sh` | the top bench built to also watch the clock gates, the partitions' clock pins and the macros' chip enables from inside, and to count the zero writes of each bank macro word in a clear |
| `tests/decay/run.sh` | the decay testbench on the patched RTL (`DECAY_RTL=rtl` for 1.0); `DECAY_PROBED=1` builds it to watch the gates from inside, and the run `test=standby_decay` is the standby power workload |
| `tests/bench/wake_mutants.sh` | mutants of the gate enables against the locked bench and of the decay timer and its gate terms against the decay testbench, some in the probed builds; each must be caught. `WAKE_SETS` and `WAKE_ONLY` pick them |

Link `build/` to a folder with room (for example under `/var/cache`) before a full run.
