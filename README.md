# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-decay-gates/layout.png" alt="ppi_top routed after the release 1.1 decay ECO, cells coloured by unit" width="360">

## Status

**Release 1.1: every target is met, and both `--release` runs give `SIGNOFF PASS` (`runs/release-1.1.rst`).**
Standby standard-cell power with decay on at DECAY.interval 16 is 14.9% of full load (5.858 of 39.354 mW)
against the specification's 15%, after the second ECO attempt (run `top-decay-gates`). `ppi_bank` gives
`SIGNOFF PASS`, the decay ECO's configuration `signoff/ppi_top_eco.toml` gives `SIGNOFF PASS` with its
`frozen` check (31 checks, 32 in its `--release` run), every own script passes on the ECO layout, and
`make handoff` writes all 36 views with the top's new ones. One `make signoff` from a clean clone of
`75ae098` rebuilt every layout byte for byte in 4 h 41 min and gave `SIGNOFF PASS` at both levels with
all eight own scripts of that commit passing, and `make handoff` passed after it (run
`clean-signoff-1.1`). Release 1.0
(commit `1958150`, `runs/release-1.0.rst`) stays signed off as it was, with standby defined with decay off.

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

Figures come from the runs that the table names, made in this checkout at commit `d26ff57` on layouts
built from an empty build folder (`runs/release-1.1.rst` lists each run and its commit). The clean-clone
run at `75ae098` reproduced each of them, and its `record` checks found every sign-off figure equal to
`runs/signoff.csv`. Since `75ae098` only checks and documents changed: the strict antenna script
(`own-antenna`, run `strict-antenna`) and the formal comparison of the decay timer, both at `d13221c`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `top-decay-gates` (ECO sign-off) | met |
| bench on the patched RTL and netlists | every run passes | the locked bench's 12 entries at RTL, on both netlists and under mutants; the decay testbench's 6 runs at RTL, for coverage, mutants and CI | `top-decay-gates` (ECO sign-off) | met |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, and in its `--release` run; partition untouched since 1.0 | `release-1.1` | met |
| ECO sign-off, `frozen` included | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks; no 1.0 cell moved, 38 removed under `except`, pins and outline unchanged | `top-decay-gates` | met |
| static IR drop, top | 1.5% | 0.098% | `top-decay-gates` | met |
| ECO size | at most 200 cells added, 450 nets rerouted | 183 cells added, 38 removed, 414 nets rerouted (the sign-off's counts) | `top-decay-gates` | met |
| top setup and hold | no negative slack | +0.524 ns setup (slow), +0.047 ns hold (fast) | `top-decay-gates` | met |
| die outline, top | at most 12,800,000 um2, unchanged | 12,676,848 um2 | `top-decay-gates` | met |
| mutants, ECO draw | the sign-off's bars | 93.3% of the draw by the top's own bench | `top-decay-gates` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.667 ns slow (4.606 in 1.0) | `top-decay-gates` (own scripts) | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.478 ns slow, 0.462 ns fast | `top-decay-gates` (own scripts) | met |
| scheduled groups within 150 ps of plan, both corners | 0.15 ns | bank_ram 0.030 / 0.038, spoke_ram_read 0.060 / 0.041, combine_entries 0.085 / 0.066, walker_acc 0.072 / 0.036 ns (slow / fast) | `top-decay-gates` (own scripts) | met |
| flat timing, both modes and corners | no negative slack | +0.180 ns setup, +0.047 ns hold | `top-decay-gates` (own scripts) | met |
| hold buffers | under 10% of cell area | 1.16% of the chip (partition 0.57%, top 2.52%) | `top-decay-gates` (own scripts) | met |
| standby power, decay on at interval 16, step 1 | at most 15% of full load | 14.9% (5.858 of 39.354 mW) | `top-decay-gates` (own scripts) | met |
| standby power at interval 1, and decay off | reported | 44.9% at interval 1, 12.6% decay off (13.0% in 1.0) | `top-decay-gates` (own scripts) | reported |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `top-decay-gates` (own scripts) | met |
| four-state reset simulation, patched RTL | no unknown control output | none | `top-decay-gates` (own scripts) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation | `top-decay-gates` (own scripts) | met |
| floorplan checks | every check of the own floorplan script | 38 partition and 64 top checks, none failed | `top-decay-gates` (own scripts) | met |
| `make signoff` from a clean clone | `SIGNOFF PASS` at both levels, every own script | `SIGNOFF PASS` for `ppi_bank` (29 checks) and `ppi_top_eco` (31, `frozen` included), own scripts 8 of 8, every layout byte for byte the same | `clean-signoff-1.1` (`75ae098`) | met |
| strict antenna deck, top GDS | kit ratio 200, up to 220 may stand | one net at 212.9, the same in 1.0 | `strict-antenna` (own script) | met |
| gated decay timer against a free-running copy | proved from reset | proved by k-induction at the timer's outputs; its mutant fails | `make unit` (`tests/decay/formal`) | met |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells, and DRC density is not checked. The sign-off does not see antennas on nets whose
driver only a higher metal joins, so the own script `own-antenna` runs a strict copy of the kit's antenna
deck on the top's GDS (run `strict-antenna`, at commit `75ae098`): one net into spoke RAM 1 reaches 212.9
against the ratio of 200, within the allowance of 220, in the 1.0 and the 1.1 layouts alike.

Weaknesses found and not yet fixed:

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
- One net into spoke RAM 1, most likely `A_DIN[22]`, has an antenna ratio of 212.9 under the strict deck
  against 200, within the 220 that may stand; no diode was added to the released layouts.
- The partition's `--release` verdict depends on the machine's load: two runs at a load near 20 on 15
  cores failed the mutant bar (83.3%, 25 of 30, against 85%), because the rule that sets aside a mutant
  changing only a RAM's idle pins did not finish for one of release 1.0's two such mutants; the third run,
  at about 15, set both aside and gave `SIGNOFF PASS`. The RTL, bench and draw are release 1.0's.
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

It regenerates the reference model's cases and checks the sine/cosine bound, runs the unit benches (the
decay testbench on the patched RTL and the formal comparison of its timer among them), `signoff run --only lock,design,bench` of the partition,
`--only lock,design,bench,coverage,mutants` of the 1.0 top and, beside it, `--only lock,design,bench` of
the decay ECO's configuration on the patched RTL, the four-state reset simulation, the flow through global
placement of the partition with its floorplan check, and `signoff run --early` at both levels. The
sign-off checks run in one lane and the rest in another, side by side, with 7 sign-off and 4 flow threads;
each lane's log is printed when both have ended (`build/ci/lane_1.log`, `lane_2.log`). It ends with a line
`ci: N passed, M failed`. In a clean clone of `552e773` with an empty home folder, `.ci/run` took 15 minutes
(909 s, `ci: 5 passed, 0 failed`); CI's own machine passed the previous submission's in 887 s.

| target | what it does |
|---|---|
| `make ci` | the CI steps above |
| `make cases` | the reference model's case files and the recursion error check |
| `make model` | the combining buffer's Murphi models (rumur), outside CI |
| `make ppi_bank-final`, `make ppi_top-final` | a level through routing and GDS, restarting from the first stage whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS with each level's routed ECO, the top's closure round, the partition's views and the release 1.1 decay ECO on the closure layout, then `signoff run` of the partition and of the decay ECO's configuration and the project's own scripts on the ECO layout |
| `make signoff-1.0` | the same for release 1.0: the top's closure layout in `signoff/ppi_top.toml`, and the own scripts on it |
| `make eco-rtl`, `make ppi_top-decay` | the patched RTL in `build/eco/rtl`, and the decay ECO with its synthesis and the closure layout's extraction, each stage keyed on its inputs |
| `make ppi_top-picture VARIANT=decay STAGE=6_final CLOCK=1` | a layout picture by unit, with the clock nets' flight lines, in `build/pictures` |
| `make handoff` | the hand-off views of release 1.1 after `make signoff`, only from passing sign-off runs: GDS, netlists (and the top with the partition as a black box), SPEF and Liberty at three corners, LEF, both modes' SDC, and the skew schedule report at both corners, each Liberty view checked against its level's timing |
| `BENCH_PROBED=1 tests/bench/run_bench.sh` | the top bench built to also watch the clock gates, the partitions' clock pins and the macros' chip enables from inside, and to count the zero writes of each bank macro word in a clear |
| `tests/decay/run.sh` | the decay testbench on the patched RTL (`DECAY_RTL=rtl` for 1.0); `DECAY_PROBED=1` builds it to watch the gates from inside, and the run `test=standby_decay` is the standby power workload |
| `tests/bench/wake_mutants.sh` | mutants of the gate enables against the locked bench and of the decay timer and its gate terms against the decay testbench, some in the probed builds; each must be caught. `WAKE_SETS` and `WAKE_ONLY` pick them |

Link `build/` to a folder with room (for example under `/var/cache`) before a full run.
