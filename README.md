# Leuser-PPI

Leuser-PPI is the stabilized, off-center PPI scan converter of a marine radar display processor. It takes
radar spokes from an 8-bit AXI4-Stream, rotates them by the gyro heading, moves them by own-ship
translation and the off-center offset, and draws them into a 512 x 512 true-motion persistence image held
in SRAM. The image is streamed to the display controller in raster order, four pixels a beat. It is built
in IHP SG13G2 for a 100 MHz core clock as one top level, `ppi_top`, and four placements of one hardened
partition, `ppi_bank`, with 18 SRAM macros.

<img src="runs/top-repeat/layout.png" alt="ppi_top routed, cells coloured by unit" width="360">

## Status

The design is **not signed off**. The sign-off command gives `SIGNOFF PASS` at both levels: the partition
`ppi_bank` on its own layout (run `bank-signoff`, commit `73f0e41`) and the top `ppi_top` on its layout after
the closure round (run `top-repeat`, commit `eab710e`), with the partition's views and GDS. The project's
own scripts still miss three targets, listed in the table and in `signoff/pending`: core_clk skew through
the hierarchy and the scheduled groups (own clock script), the idle power ratio (own idle-power script), and
the die outline goal (13,881,800 um2 against 12,800,000 um2). `make signoff` from a clean checkout (run
`clean-signoff`) gave the same results at `eab710e`, rebuilding the partition and the top's final layout
byte-identical to the working build. The RTL is frozen at commit `a471a46` (the plan's Partition outline
section gives the partition's final figures). Figures come from the run and commit that the table names;
`runs/README.rst` has the run table and each run's record.

| target | limit | measured | run | state |
|---|---|---|---|---|
| conversion time, sustained workload | at most 2,100 core cycles a spoke | 2,052 | `bank-signoff`, `top-repeat` | met |
| bench at both levels | 12 runs pass | 12 of 12, with the partition's pin testbench too | `bank-signoff`, `top-repeat` | met |
| coverage (top) | 90% lines and branches | 97.8% lines, 94.6% branches | `top-repeat` | met |
| mutants (top draw) | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `top-repeat` | met |
| mutants (partition draw) | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `bank-signoff` | met |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | `bank-signoff` | met |
| partition setup and hold | no negative slack | +0.255 ns setup, +0.062 ns hold (fast) | `bank-signoff` | met |
| partition utilization | 53% | 52.8% (308,909 um2 cells, 1,055,785 um2 macros, 2,585,716 um2 core) | `bank-signoff`, `top-repeat` (own scripts) | met |
| static IR drop, partition | 1.5% | 0.077% | `bank-signoff` | met |
| top cells | estimate 15,000 | 23,125 logic cells | `top-synthesis` | 54% over the estimate, no function cut |
| channels between partitions | at most 30 um | 20 um | `top-repeat` (own scripts) | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (DRC, LVS, IR, power, equiv, rtl, gatesim, crossings among them) | `top-repeat` | met |
| top setup and hold | no negative slack | +0.726 ns setup, +0.064 ns hold (output hold of `vid_tready`, shift mode, fast) | `top-repeat` | met |
| top port register skew, clock slew | 0.5 ns, 150 ps | 0.134 ns (core_clk, slow); 130.1 ps worst of 3,852 clock pins | `top-repeat` | met |
| static IR drop, top | 1.5% | 0.150% | `top-repeat` | met |
| core_clk insertion through the hierarchy | at most 5.1 ns | 4.429 ns | `top-repeat` (own scripts) | met |
| core_clk skew outside scheduled groups | at most 0.6 ns | 0.42 ns in the partition alone, 0.874 ns through the top | `bank-signoff`, `top-repeat` (own scripts) | open at the top |
| scheduled groups within 150 ps of plan | 0.15 ns | partition alone within 0.14 ns after its clock step; through the top 0.29 to 0.61 ns off | `top-repeat` (own scripts) | open |
| flat timing, both modes and corners | no negative slack | +0.255 ns setup, +0.053 ns hold (shift mode, fast) | `top-repeat` (own scripts) | met |
| hold buffers | under 10% of cell area | 0.94% of the chip (partition 0.62%, top 1.69%) | `top-repeat` (own scripts) | met |
| idle standard-cell power | at most 15% of full load | 55.9% (33.42 of 59.83 mW) | `top-repeat` (own scripts) | open |
| scan shift through every chain | no mismatch | 2 partition and 12 top chains clean | `top-repeat` (own scripts) | met |
| four-state reset simulation | no unknown control output | none | `make reset-x`, `top-repeat` (own scripts) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | no violation | `top-repeat` (own scripts) | met |

The kit's extra DRC rules are left out at both levels (`decks.extra_rules = false`), as a release run does
above 10,000 cells; on an earlier partition layout their latch-up rules ran over two hours without an end,
and the others found nothing. DRC density is not checked.

Weaknesses found and not yet fixed:

- Standby keeps about half of full-load power: the clock tree ahead of the gates at both levels, the readout
  (running by design) and the partitions' ungated input FIFOs. Meeting 15% needs the partitions' gates at
  their clock pins, where the top's already are, and gated FIFO write sides, which is an RTL change after
  freeze and so an ECO.
- Through the hierarchy the core_clk registers spread 0.87 ns against 0.6 ns, and the scheduled groups sit
  0.29 to 0.61 ns off their offsets: the partition's own registers span 0.42 ns, the top aligns the
  partitions' pins only to 0.25 ns and pads its registers in steps of 0.25 ns. The sign-off's port
  register skew (0.134 ns) and clock slew pass. Closing the 0.6 ns needs finer padding steps and the
  partition's spread inside its budget.
- Flat timing reads the tester's input paths 0.05 ns tighter than the sign-off on the partitions' views,
  since flat the mean scan_clk arrival takes in the partitions' registers; the closure round repairs those
  inputs with 0.08 ns more margin for it.
- The closure round repeats the first ECO's RAM output buffering (the same loop in both scripts), and the
  shared clock procedures sample cells with an unseeded rand(): the top seeds it, the partition's tree
  step does not move a cell with it.
- The core_clk insertion through the hierarchy (4.43 ns) leaves 0.67 ns of its 5.1 ns budget, because the
  upper partitions' pins are 2.8 mm from the root on Metal2 to Metal5 and each partition adds up to 2.8 ns
  of its own.
- A video reset that catches a walk in progress lets the walk finish; if the receiver refills that buffer
  and overtakes a stalled walk, that spoke's pixels are not bounded (it is counted as dropped).
- A shift in scan mode writes the RAMs at random; a core reset after a scan test clears the image.
- The partition's write-back rule is checked by its unit and pin testbenches, not by an assertion in the
  RTL, and the top-level testbench cannot see it from the chip's ports.
- After a pixel-side reset the core side finishes the interrupted frame and discards its beats, so the
  first new frame starts one frame later than the earliest possible.
- Mutants 11 and 27 of the top draw and 8 and 9 of the partition draw change no output that the
  specification fixes; `runs/bench-mutants` and `runs/bench-write-back` give the reasons.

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
| `make signoff` | every level from a clean checkout to GDS with each level's routed ECO, the top's closure round and the partition's views, then `signoff run` at both levels and the project's own scripts |
| `make ppi_top-picture VARIANT=closure STAGE=6_final CLOCK=1` | a layout picture by unit, with the clock nets' flight lines, in `build/pictures` |
| `make handoff` | the hand-off views after `make signoff`: both levels' GDS, netlists, sign-off SPEF and constraints, and the partition's LEF and Liberty |

Link `build/` to a folder with room (for example under `/var/cache`) before a full run.
