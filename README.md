# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/clean-signoff-final/layout.png" alt="ppi_top routed, cells coloured by unit" width="360">

## Status

**Release 1.0, commit `1958150`: signed off.** `make signoff` from a clean clone at `1958150` (run
`clean-signoff-release`) gave `SIGNOFF PASS` at both levels, record checks included, and all eight of the
project's own scripts passed: flat timing, clock and skew schedule, hold buffers, idle power, scan shift,
TopMetal2 spacing, floorplan and four-state reset. `signoff/pending` is empty. At the same commit, the
`--release` runs gave `SIGNOFF PASS` at both levels and `make handoff` wrote all 36 hand-off views
(`runs/release-1.0.rst`).

- `ppi_bank` (run `bank-rooted`, rebuilt unchanged in `top-subtree`): `SIGNOFF PASS`, 29 checks, and
  `SIGNOFF PASS` in its `--release` run (86.7% of the mutant draw by its own bench).
- `ppi_top` (run `top-subtree`, closure round of `63d118a`): `SIGNOFF PASS`, 30 checks, and `SIGNOFF PASS`
  in its `--release` run.
- Own scripts: all eight pass; standby takes 13.0% of full-load standard-cell power (5.220 of 40.003 mW).

A new clone at `8599d2e` (documents only after `1958150`) with an empty build folder, running `make
signoff` and `make handoff` in that order, rebuilt the same layouts byte for byte and gave the same verdicts
and figures in 243 minutes (`runs/fresh-clone`).

Every layout stage was unchanged against its key from the earlier full run `clean-signoff-final` at
`8b08a84`, whose idle power script had failed to build its netlist simulation; the testbench fix of
`a2acd88` made it build. What is still open is listed under the weaknesses below and in
`doc/integration.rst` (known limits); none of it is a missed target.

This build gives the walker's accumulators a clock subtree of their own in the top's tree step, and its
closure round aims the scheduled groups at the mean arrival of the whole hierarchy's ordinary registers,
with the partitions 0.12 ns below the latest register. Figures come from the run and commit that the table
names; `runs/README.rst` has the run table and each run's record. The lock check has nothing to compare in
a clean clone, which holds no copy of the locked limits beside it; `signoff lock` in the working checkout
passes.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `clean-signoff-release` | met |
| bench at both levels | every run passes | 12 entries of 20 runs at the top, the same 12 at the partition with the partition's pin testbench | `clean-signoff-release` | met |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; release run `SIGNOFF PASS` | `clean-signoff-release`, `release-1.0` | met |
| partition setup and hold | no negative slack | +0.180 ns setup (slow), +0.054 ns hold (fast) | `clean-signoff-release` | met |
| partition outline | at most 2,640,000 um2, 53% | 2,613,291 um2, 52.7% (306,456 um2 cells, 1,055,785 um2 macros) | `clean-signoff-release` | met |
| static IR drop, partition | 1.5% | 0.006% | `clean-signoff-release` | met |
| mutants, partition draw | the sign-off's bars | 93.3% of the draw, 90% of control mutants with the pin testbench; 86.7% of the draw and 85% of control mutants by the partition's own bench alone, which a release counts | `clean-signoff-release`, `release-1.0` | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (DRC, LVS, antenna, IR, power, equiv, rtl, gatesim, crossings, mutants and record among them) | `clean-signoff-release` | met |
| top setup and hold | no negative slack | +0.533 ns setup (slow), +0.050 ns hold (fast) | `clean-signoff-release` | met |
| die outline, top | at most 12,800,000 um2 | 12,676,848 um2 | `clean-signoff-release` | met |
| static IR drop, top | 1.5% | 0.099% | `clean-signoff-release` | met |
| mutants, top draw | the sign-off's bars | 93.3% of the draw, 100% of control mutants | `clean-signoff-release` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.606 ns slow, 2.225 ns fast | `clean-signoff-release` (own scripts) | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.415 ns slow (4.191 to 4.606 ns), 0.426 ns fast | `clean-signoff-release` (own scripts) | met |
| scheduled groups within 150 ps of plan, both corners | 0.15 ns | bank_ram 0.023 / 0.040, spoke_ram_read 0.068 / 0.038, combine_entries 0.077 / 0.063, walker_acc 0.075 / 0.035 ns (slow / fast) | `clean-signoff-release` (own scripts) | met |
| flat timing, both modes and corners | no negative slack | +0.180 ns setup, +0.050 ns hold | `clean-signoff-release` (own scripts) | met |
| hold buffers | under 10% of cell area | 1.14% of the chip (partition 0.57%, top 2.45%) | `clean-signoff-release` (own scripts) | met |
| idle standard-cell power | at most 15% of full load | 13.0% (5.220 of 40.003 mW) | `clean-signoff-release` (own scripts) | met |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `clean-signoff-release` (own scripts) | met |
| four-state reset simulation | no unknown control output | none | `clean-signoff-release` (own scripts) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation | `clean-signoff-release` (own scripts) | met |
| floorplan checks | every check of the own floorplan script | 38 partition and 61 top checks, none failed | `clean-signoff-release` (own scripts) | met |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells; on an earlier partition layout their latch-up rules ran over two hours without an end,
and the others found nothing. DRC density is not checked, nor the stricter antenna deck of the tool notes.

Weaknesses found and not yet fixed:

- The closure round's figures are calibrated on one layout: the partition's ordinary registers 2.063 ns
  behind its pin (against the tree step's 2.21 ns), the partitions 0.12 ns below the latest register, and a
  0.05 ns allowance for padding swaps. A new partition layout needs them measured again. Its own estimates
  of the accumulators' arrival were 0.14 ns early against the extraction in run `top-subtree`, and the
  cause was not found.
- The readout fetch unit's registers are the top's latest (4.66 ns at the slow corner) and have no padding
  to lose, so they set the window for every other register.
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
- The top's two mutant survivors change no port: `u_bank_wake.sweep_owed` stuck at 1 keeps a partition's
  gate open (the probed build's `standby_wake` catches it, `tests/bench/wake_mutants.sh`), and a
  `word_clear_miss` term of partition 3 adds a redundant zero write (the probed build's zero-write count
  in `clear_held_words` catches it).
- The fast-corner offsets of the schedule are the slow ones scaled by 0.45, the partition's fast-to-slow
  insertion ratio; the tree step's own report of the fast corner rests on wire estimates that do not
  change with the corner and reads the top's fast spread at 0.830 ns, against 0.426 ns on the extraction.
- The standby ratio is defined with DECAY.interval at 0: a non-zero interval keeps the conversion clock
  running through standby, since the decay timer counts inside it (design review row G5).
- The sign-off bench cannot look inside the design, so the gate, partition-pin, macro-enable and zero-write
  checks live in the probed build (`BENCH_PROBED=1 tests/bench/run_bench.sh`), which is not part of the
  sign-off. The bench's runs take about 85 s together, over the 40 s that the sign-off advises.
- `fast_display` runs pix_clk at 137 MHz, outside the 65 MHz of the display pattern, so that the pixel FIFO
  runs empty at every pointer value; the specification sets no upper bound on pix_clk.
- The closure round redefines the padding cell table (`pad_cells`) with figures for heavier loads instead
  of taking a table argument in the shared clock procedures.
- The top's final stage is keyed on the partition's GDS as a file, and a GDS carries the date of writing
  in its library and cell headers. A partition rebuilt with identical geometry therefore changes the key:
  a fresh clone at `8599d2e` matched the clean clone's keys up to the top's route stage and then differed,
  although the two partition GDS files differ only in those 204 date records. Where the top's earlier
  stages are kept, that reruns it from its final stage, about 40 minutes; the results are not affected.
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
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 platform
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. `make model` also needs Debian's
`rumur`, which it does not install.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It regenerates the reference model's cases and checks the sine/cosine bound, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset simulation, the flow through global
placement of the partition with its floorplan check, and `signoff run --early` at both levels. It ends
with a line `ci: N passed, M failed`.

| target | what it does |
|---|---|
| `make ci` | the CI steps above |
| `make cases` | the reference model's case files and the recursion error check |
| `make model` | the combining buffer's Murphi models (rumur), outside CI |
| `make ppi_bank-final`, `make ppi_top-final` | a level through routing and GDS, restarting from the first stage whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS with each level's routed ECO, the top's closure round and the partition's views, then `signoff run` at both levels and the project's own scripts |
| `make ppi_top-picture VARIANT=closure STAGE=6_final CLOCK=1` | a layout picture by unit, with the clock nets' flight lines, in `build/pictures` |
| `make handoff` | the hand-off views after `make signoff`, only from passing sign-off runs: GDS, netlists (and the top with the partition as a black box), SPEF and Liberty at three corners, LEF, both modes' SDC, and the skew schedule report at both corners, each Liberty view checked against its level's timing |
| `BENCH_PROBED=1 tests/bench/run_bench.sh` | the top bench built to also watch the clock gates, the partitions' clock pins and the macros' chip enables from inside, and to count the zero writes of each bank macro word in a clear |
| `tests/bench/wake_mutants.sh` | ten mutants of the gate enables against the bench, one of them (a gate held open) in the probed build; each must be caught. `WAKE_ONLY` picks mutants by name |

Link `build/` to a folder with room (for example under `/var/cache`) before a full run.
