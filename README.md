# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-rooted/layout.png" alt="ppi_top routed, cells coloured by unit" width="360">

## Status

The design is **not signed off**, and release 1.0 is not built. The last `make signoff`, from a clean clone
at commit `10cd683`, gave `SIGNOFF PASS` for `ppi_bank` and, for `ppi_top`, every check but the record
comparison, which compared its figures with a record of an earlier closure round's failed run (setup slack
-0.089 ns recorded, +0.917 ns now); a recorded run of the same layout, `signoff run
signoff/ppi_top.toml --record` at the same commit, gave `SIGNOFF PASS` (30 checks), and its record is
committed. Seven of the eight project scripts pass.
The clock script still finds the walker's accumulators 0.256 ns from their -0.3 ns offset at the slow corner,
against 0.15 ns. `signoff/pending` holds that row and one more: at a release only the partition's own bench
counts, and it catches 24 of the partition's 30 drawn mutants against the bar of 26.

- `ppi_bank` (run `bank-rooted`): `SIGNOFF PASS`, 30 checks, in `make signoff` at `10cd683`.
- `ppi_top` (run `top-rooted`): 30 checks passed and the record check failed in `make signoff` at
  `10cd683`, on the layout of the closure round of `8abeac5`.
- Own scripts in the same `make signoff`: clock fails (walker_acc only); flat timing, hold buffers, idle
  power (12.9%), scan shift, TopMetal2 spacing, floorplan and four-state reset pass.

`make handoff` wrote the 36 hand-off views from the partition's run and the top's recorded run (each
Liberty view within 0.004 ns of its level's timing at the same corner). The release runs are in
`runs/release-1.0.rst`: the partition's failed its mutant bar, as the pending row says.

This build carries, beyond the standby gates, the smaller floorplan and the vid reset fix of the previous
one: a buf_16 at every clock gate's output in the partition, whose registers now sit 2.12 to 2.27 ns
behind its pin instead of 2.93 to 3.13 ns; a closure round at the top that takes padding out of late
registers, lifts late branches over padding they share, centres the core_clk target under the latest
register that padding cannot move, buffers every output edge slower than 1.0 ns at the slow corner, and
repairs antennas with a 30% margin; and a skew schedule judged at both corners, with the fast corner's
offsets scaled by 0.45. Figures come from the run and commit that the table names; `runs/README.rst` has
the run table and each run's record.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `bank-rooted`, `top-rooted` | met |
| bench at both levels | every run passes | 12 entries of 18 runs at the top (19 items), the same 12 at the partition with the partition's pin testbench | `bank-rooted`, `top-rooted` | met |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks | `bank-rooted` | met |
| partition setup and hold | no negative slack | +0.180 ns setup (slow), +0.054 ns hold (fast) | `bank-rooted` | met |
| partition outline | at most 2,640,000 um2, 53% | 2,613,291 um2, 52.7% (306,456 um2 cells, 1,055,785 um2 macros) | `bank-rooted` | met |
| static IR drop, partition | 1.5% | 0.006% | `bank-rooted` | met |
| mutants, partition draw | the sign-off's bars | 90% of the draw, 90% of control mutants; 80% by the partition's own bench alone, which a release counts | `bank-rooted` | met; release bar missed |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (DRC, LVS, antenna, IR, power, equiv, rtl, gatesim, crossings, mutants among them) in the recorded run; in `make signoff` the same 30 passed and the record check failed against a stale record | `top-rooted`, `clean-signoff-rooted` | met |
| top setup and hold | no negative slack | +0.917 ns setup (slow), +0.049 ns hold (fast, shift mode) | `top-rooted` | met |
| die outline, top | at most 12,800,000 um2 | 12,676,848 um2 | `top-floorplan`, `top-rooted` | met |
| static IR drop, top | 1.5% | 0.103% | `top-rooted` | met |
| mutants, top draw | the sign-off's bars | 93.3% of the draw, 100% of control mutants | `top-rooted` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.615 ns slow, 2.059 ns fast | `top-rooted` (own scripts) | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.512 ns slow (4.103 to 4.615 ns), 0.292 ns fast | `top-rooted` (own scripts) | met |
| scheduled groups within 150 ps of plan, both corners | 0.15 ns | bank_ram 0.078 / 0.071, spoke_ram_read 0.142 / 0.017, combine_entries 0.119 / 0.073, walker_acc 0.256 / 0.134 ns (slow / fast) | `top-rooted` (own scripts) | 3 of 4 met; walker_acc missed at slow |
| flat timing, both modes and corners | no negative slack | +0.180 ns setup, +0.049 ns hold | `top-rooted` (own scripts) | met |
| hold buffers | under 10% of cell area | 1.08% of the chip (partition 0.57%, top 2.23%) | `top-rooted` (own scripts) | met |
| idle standard-cell power | at most 15% of full load | 12.9% (5.221 of 40.549 mW, each weighed over a frame of the display pattern) | `top-rooted` (own scripts) | met |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `top-rooted` (own scripts) | met |
| four-state reset simulation | no unknown control output | none | `top-rooted` (own scripts) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation | `top-rooted` (own scripts) | met |
| floorplan checks | every check of the own floorplan script | 38 partition and 61 top checks, none failed | `top-rooted` (own scripts) | met |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells; on an earlier partition layout their latch-up rules ran over two hours without an end,
and the others found nothing. DRC density is not checked, nor the stricter antenna deck of the tool notes.

Weaknesses found and not yet fixed:

- The walker's accumulators share the convert gate's leaves and padding with registers that are on time,
  and those leaves are at the fanout limit, so the closure round can neither take their padding out nor
  lift them; their -0.3 ns offset needs a subtree of their own in the tree step, which means another top
  build. Four attempts are listed with the pending row.
- The closure round's view of its own clock edits is off the extraction by about 0.1 ns (pin padding
  faster, swapped padding slower than estimated); its target sits 0.05 ns past the middle of the window
  to allow for it. The ordinary registers' spread of 0.512 ns leaves 0.088 ns.
- At a release only the partition's own bench counts, and it catches 24 of 30 partition mutants: three
  write-back-order mutants are caught only by the partition's pin testbench, and a port monitor in the
  top-level testbench that caught two more reaches inside the design, which the sign-off's design check
  fails. Survivors 8 and 9 change nothing at the ports.
- The partition wake check in the RTL (`ppi_bank_wake`) does not stand down in test mode; with a
  gate-level partition its scan chains drive the credit outputs in shift, so the bench turns assertions
  off over the shift of `shift_macros` and on again after the resets that follow.
- The top's two mutant survivors change no port: `u_bank_wake.sweep_owed` stuck at 1 keeps a partition's
  gate open (the probed build's `standby_wake` catches it, `tests/bench/wake_mutants.sh`), and a
  `word_clear_miss` term of partition 3 adds a redundant zero write (the probed build's zero-write count
  in `clear_held_words` catches it).
- The fast-corner offsets of the schedule are the slow ones scaled by 0.45, the partition's fast-to-slow
  insertion ratio; the tree step's own report of the fast corner rests on wire estimates that do not
  change with the corner and reads the top's fast spread at 0.824 ns, against 0.292 ns on the extraction.
- The standby ratio is defined with DECAY.interval at 0: a non-zero interval keeps the conversion clock
  running through standby, since the decay timer counts inside it (design review row G5).
- The sign-off bench cannot look inside the design, so the gate, partition-pin, macro-enable and zero-write
  checks live in the probed build (`BENCH_PROBED=1 tests/bench/run_bench.sh`), which is not part of the
  sign-off. The bench's runs take about 54 s together, over the 40 s that the sign-off advises.
- `fast_display` runs pix_clk at 137 MHz, outside the 65 MHz of the display pattern, so that the pixel FIFO
  runs empty at every pointer value; the specification sets no upper bound on pix_clk.
- The closure round redefines the padding cell table (`pad_cells`) with figures for heavier loads instead
  of taking a table argument in the shared clock procedures.
- After a pixel-side reset the core side finishes the interrupted frame and discards its beats, so the
  first new frame starts one frame later than the earliest possible.
- Mutants 11 and 27 of an earlier top draw and 8 and 9 of the partition draw change no output that the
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
