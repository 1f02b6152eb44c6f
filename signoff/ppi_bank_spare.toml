# Bank partition sign-off, release 1.2 spare cells
include = "signoff/ppi_bank.limits.toml"
design = "designs/ppi_bank.json"
# The mutant analysis that sets aside a change of a RAM's idle pins runs under the tools' time-outs, and at
# a machine load near 20 it did not finish within the stock ones.
patience = 4

# The layout is the released ECO layout with the spare clusters placed and tied.
[files]
synth = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/base/1_2_yosys.v"
odb = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.odb"
gds = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.gds"

# changes against the released layout
# Every released cell keeps its place and master, and the pins and the outline stay.
[frozen]
start = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.odb"
keep = ["placement", "pins", "outline"]
reason = "Release 1.2 adds spare clusters on free sites of the released layout and ties their inputs; nothing else may move."
# size of the ECO
# 52 clusters of 16 spares and 6 ties, with the eight antenna diodes that the stage's repair put on two
# rerouted nets (its edit log, read before the sign-off run), and the 312 tie nets with the neighbours that
# the router rewires. The development run of the top's ECO rerouted 2.6 nets for each tie net, which bounds
# the rerouted nets here.
[[goal]]
figure = "cells_added"
max = 1152
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 850

# The kit's extra rules are left out, as a release run does above 10,000 cells. Their latch-up rules ran
# for over two hours on the partition without an end.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ppi_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppi_bank_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the top's spoke RAM, met only in the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# partition testbench at its own pins
# The top-level testbench cannot see the partition's write-back order or read latency from the chip's
# ports, so this bench drives one partition at its pins.
[[extra_bench]]
top = "ppi_bank_pins_tb"
files = ["tests/bank/ppi_bank_pins_tb.sv"]
plusargs = ["+test=pins"]

# scan flops are swapped in after synthesis and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones at the floorplan and the chains are stitched by location after global placement; the RTL declares the ports and ties scan_out low."

# partition ports
# Both ends of every port are registered, with the top's register in the spine. The top keeps 60% of the
# period outside for its clock-to-output and the channel wire.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

# scan control
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition declares the chip's test-mode port beside scan_en so that its LEF and RTL agree. Its clock and reset come muxed and held from the top in test mode, so nothing inside reads it."
