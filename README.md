# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-gated/layout.png" alt="ppi_top routed, cells coloured by unit" width="360">

## Status

The design is **not signed off**. Release 1.0 is not built, since the release bars of the sign-off command
fail on every open item. What the last full build gives (partition run `bank-gated`, top run `top-gated`,
both built by `make` stage by stage in a clean clone of this repository from the RTL frozen at `3eb566b`):

- `ppi_bank`: `SIGNOFF PASS`, 29 checks, at commit `f01a0bb`.
- `ppi_top`: `SIGNOFF PASS`, 30 checks, at commit `2f0f5d4`, on the layout of the closure round of `83a9a34`.
- The project's own scripts, on the same layouts: 6 of 8 pass (idle power 12.7% against 15%, hold
  buffers, scan shift, TopMetal2 spacing, floorplan, four-state reset). The clock script fails (core_clk
  insertion 5.595 ns against 5.1 ns, spread 1.056 ns, three groups off their offsets), and so does flat
  timing (hold -0.038 ns on one tester input in shift mode).

`make handoff` wrote the 36 hand-off views from these two sign-off runs, each Liberty view within 0.006 ns
of its level's timing at the same corner (`top-gated` record).

This build carries the standby change (a clock gate at the core root for each partition and for the
readout's core side, with enables from `ppi_bank_wake`), the smaller top floorplan (12,676,848 um2 against
the 12,800,000 um2 goal), clock padding in 50 ps steps sized on the sign-off extraction at both levels, the
write-back bound asserted in the RTL, the macro chip enables held off in shift, and the vid reset fix.
`signoff/pending` lists what is still open, each with its figure and cause. Figures come from the run and
commit that the table names; `runs/README.rst` has the run table and each run's record.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `bank-gated`, `top-gated` | met |
| bench at both levels | every run passes | 12 entries of 16 runs at the top (19 items), 12 at the partition, with the partition's pin testbench | `bank-gated`, `top-gated` | met |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | `bank-gated` | met |
| partition setup and hold | no negative slack | +0.081 ns setup (slow), +0.008 ns hold (fast) | `bank-gated` | met |
| partition outline | at most 2,640,000 um2, 53% | 2,613,291 um2, 52.9% (311,130 um2 cells, 1,055,785 um2 macros) | `bank-gated` | met |
| static IR drop, partition | 1.5% | 0.006% | `bank-gated` | met |
| mutants, partition draw | the sign-off's bars | 90% of the draw, 90% of control mutants | `bank-gated` | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (DRC, LVS, IR, power, equiv, rtl, gatesim, crossings, mutants among them) | `top-gated` | met |
| top setup and hold | no negative slack | +0.083 ns setup (slow), +0.010 ns hold (fast) | `top-gated` | met |
| die outline, top | at most 12,800,000 um2 | 12,676,848 um2 | `top-floorplan`, `top-gated` | met |
| static IR drop, top | 1.5% | 0.114% | `top-gated` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 5.595 ns (latest `u_sweep_ctrl/state[3]`); partitions' registers from pins at 1.91 to 1.98 ns plus 3.0 to 3.13 ns inside | `top-gated` (own scripts) | missed |
| core_clk skew outside scheduled groups | at most 0.6 ns | 1.056 ns (4.538 to 5.595 ns, slow); 0.582 ns at the fast corner | `top-gated` (own scripts) | missed |
| scheduled groups within 150 ps of plan | 0.15 ns | spoke_ram_read 0.114 ns; bank_ram 0.353, combine_entries 0.235, walker_acc 0.678 ns off | `top-gated` (own scripts) | 1 of 4 met |
| partition pins aligned | within about 50 ps at both corners | 1.91 to 1.98 ns at the slow corner (extraction of the first ECO); up to 0.13 ns apart at the fast corner on estimates | `top-gated` | missed |
| flat timing, both modes and corners | no negative slack | +0.081 ns setup; hold -0.038 ns (shift, slow) at `vid_tdata[4]` | `top-gated` (own scripts) | missed |
| hold buffers | under 10% of cell area | 1.25% of the chip (partition 0.94%, top 1.96%) | `top-gated` (own scripts) | met |
| idle standard-cell power | at most 15% of full load | 12.7% (5.270 of 41.471 mW, each weighed over a frame of the display pattern) | `top-gated` (own scripts) | met |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `top-gated` (own scripts) | met |
| four-state reset simulation | no unknown control output | none | `top-gated` (own scripts) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation | `top-gated` (own scripts) | met |
| floorplan checks | every check of the own floorplan script | 38 partition and 61 top checks, none failed | `top-gated` (own scripts) | met |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells; on an earlier partition layout their latch-up rules ran over two hours without an end,
and the others found nothing. DRC density is not checked, nor the stricter antenna deck of the tool notes.

Weaknesses found and not yet fixed:

- The partition's registers now sit 3.0 ns (mean) to 3.13 ns (latest) behind its clock pin at the slow
  corner, 0.2 ns over the plan's 2.8 ns share, because the partition brings every register up to its
  latest branch; with the gate at the root and 1.9 ns to the far pins, the hierarchy's insertion passes
  5.1 ns. Bringing the partition's registers to its mean branch instead, or a faster trunk on the upper
  layers, would recover it; both need another build of each level.
- The top's clock trees come out 0.05 ns later than the tree step's estimate on average but spread
  0.145 ns around it (`top-clock-cal`), so padding on estimates leaves registers late that the closure
  round, which can only add delay, cannot bring back. A trial that swapped late padding cells for buffers
  in the routed round made the latest registers later and is not used.
- The partition pins are aligned at the slow corner only; the far trunks (buffers and wire) and the near
  trunks' delay cells scale differently, so the pins part by up to 0.13 ns at the fast corner.
- The standby ratio is defined with DECAY.interval at 0: a non-zero interval keeps the conversion clock
  running through standby, since the decay timer counts inside it (design review row G5).
- The sign-off bench cannot look inside the design, so the gate, partition-pin and macro-enable checks of
  the new runs live in the probed build (`BENCH_PROBED=1 tests/bench/run_bench.sh`), which passes all 12
  entries but is not part of the sign-off.
- `tests/power/run.sh` now runs four netlist simulations (two windows a workload); its window logic was
  exercised in RTL and in the own-script run of `top-gated`, not separately.
- The closure round redefines the padding cell table (`pad_cells`) with figures for heavier loads instead
  of taking a table argument in the shared clock procedures; changing the shared file would rebuild both
  levels' trees, which this round did not.
- The top's sign-off draw of mutants (90%, bars met) left two survivors: `u_bank_wake.sweep_owed` stuck at 1,
  which only keeps a partition's gate open (the probed build's `standby_wake` fails on it, the sign-off
  bench cannot see it), and a stuck last stage of a pixel FIFO write-pointer synchronizer.
- The own scripts of `top-gated` started on the first sign-off run of its layout; the second run, made to
  pass with the met outline row removed, exported the same layout's netlist and parasitics again while they
  ran.
- After a pixel-side reset the core side finishes the interrupted frame and discards its beats, so the
  first new frame starts one frame later than the earliest possible.
- Mutants 11 and 27 of the earlier top draw and 8 and 9 of the partition draw change no output that the
  specification fixes; `runs/bench-mutants` and `runs/bench-write-back` give the reasons.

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
