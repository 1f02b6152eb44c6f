# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-final/layout.png" alt="ppi_top routed, cells coloured by unit" width="360">

## Status

The design is **not signed off**. The RTL, the specification, the reference model, the protocol models,
the testbench and both levels' layouts are in place: the partition is routed on the current RTL and
judged whole by the sign-off command, and the top is routed to GDS on the partition's current views. No
level has been given `SIGNOFF PASS` yet, and the open items are listed below and in `signoff/pending`.
RTL freeze is not declared. Figures come from the RTL of commit `b747bbe` unless the table names an older
run; `runs/README.rst` has the run table and each run's record.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `signoff run --only bench`, both levels | met |
| bench at both levels | 12 runs pass | 12 of 12, 27 to 37 s of CPU | `signoff run --only bench` | met |
| coverage (top) | 90% lines and branches | 97.8% lines, 94.6% branches | `signoff run --only coverage` | met |
| mutants (top draw) | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` | met |
| mutants (partition draw) | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | `bench-mutants` | open, survivors change only timing the specification leaves free |
| partition cells | estimate 14,000 | 14,290 logic cells at `COMBINE_ENTRIES` = 10 | `bank-sizing` | met |
| top cells | estimate 15,000 | 22,907 logic cells | `top-synthesis` | 53% over the estimate, no function cut |
| partition placed timing | core_clk WNS no worse than -0.5 ns | +0.041 ns | `bank-placement-2` | met |
| top placed timing | core_clk WNS no worse than -0.5 ns | +1.372 ns (estimate, partition views) | `top-placement-2` | met, on the RTL before `ca1c394` |
| partition routed, flow timing | no negative slack | +0.20 ns setup, 0 router violations | `bank-head` | met in the flow |
| partition sign-off setup and hold | no negative slack | -0.185 ns setup, -0.028 ns hold at fast; +0.048 and +0.051 ns after the routed ECO | `bank-head`, `bank-eco` | met on the ECO, open until `make signoff` runs it |
| partition sign-off, other checks | `SIGNOFF PASS` | 24 checks pass (gatesim, rtl, equiv, lvs, ir, power among them); electrical and clocks pass after the ECO; drc not finished | `bank-head`, `bank-eco` | open |
| partition utilization | 53% | 52.8% routed on the outline redrawn in `85e4866` | `bank-current` | met |
| channels between partitions | at most 30 um | 20 um | `top-placement-2` | met |
| skew schedule, partition, slow | RAMs -1.0 ns within 150 ps | -1.005 ns | `bank-head` | met; entries group 0.187 ns from plan, open |
| core_clk insertion through the hierarchy | at most 5.1 ns | 6.29 ns (top tree, estimate) | `own-checks` | open |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.38 ns partition, 2.79 ns through the top | `bank-head`, `own-checks` | open at the top |
| hold buffers | under 10% of cell area | 2.3% of the chip (top at its clock tree) | `own-checks` | met so far |
| idle standard-cell power | at most 15% of full load | 49.8% (39.3 of 78.8 mW) | `own-checks` | open |
| static IR drop, partition | 1.5% | passes the command's check | `bank-head` | met |
| LVS, partition | clean | clean | `bank-head` | met |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `own-checks` | met on the partition and the top's tree |
| four-state reset simulation | no unknown control output | none | `make reset-x` | met |
| top routing | no overflow, no violation | 0 overflow, 0 router violations, GDS written | `top-current` | met in the flow |
| top timing in the flow | no negative slack | -0.340 ns setup, -0.308 ns hold (estimate, partition views) | `top-current` | open, from 2.1 ns of register spread in the top's clock tree |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation in 129 lines | `top-final` | met |
| top sign-off, DRC, LVS, IR | `SIGNOFF PASS` | not run | - | open |

Weaknesses found and not yet fixed:

- Standby keeps half of full-load power, mostly in the clock tree ahead of the gates (12.9 mW at the top,
  6.0 mW in the partitions), the readout (7.0 mW, running by design) and the partitions' ungated input
  FIFOs (5.4 mW). Meeting 15% needs gates nearer the clock roots and gated FIFO write sides.
- The top's core_clk tree spreads 2.7 ns over the T-shaped region; the top needs its own trunk along the
  strip and up the spine, and the convert gate's enable should be registered beside the gate.
- A video reset that catches a walk in progress lets the walk finish; if the receiver refills that buffer
  and overtakes a stalled walk, that spoke's pixels are not bounded (it is counted as dropped).
- A shift in scan mode writes the RAMs at random; a core reset after a scan test clears the image.
- The partition's write-back rule (8 cycles apart from contention) is asserted in its unit bench, not in
  the RTL, so the top-level bench does not check it.
- After a pixel-side reset the core side finishes the interrupted frame and discards its beats, so the
  first new frame starts one frame later than the earliest possible.
- Mutants 11 and 27 of the top draw change no output; `runs/bench-mutants` gives the reasons.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification's structure: data flow, floorplan, clocking, power and the derived budgets |
| `doc/interface.rst` | ports, registers, arithmetic, credits, clears, recentering, resets: what you verify against |
| `doc/design_review.rst` | the plan's review table and the protocol-model findings |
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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts |

Link `build/` to a folder with room (for example under `/var/cache`) before a full run.
