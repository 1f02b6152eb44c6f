# Leuser-PPI top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the top's own estimate of 15,000 cells
cells = 30000

[limits]
# 3% per rail shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# every port: driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# video stream, west edge
[[timing.port]]
name = "vid_t*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# pixel stream, east edge
[[timing.port]]
name = "pix_t*"
modes = ["func"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

# register ring, south edge
[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 50.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 50.0]

# scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# conversion throughput from the sustained workload's FIGURE spoke_cycles line
[[goal]]
figure = "bench_spoke_cycles"
max = 2100

# die outline, fixed at RTL freeze
# Four partition outlines (4 x 2,640,000 um2), two channels of 30 um beside them, and the top's own
# 518,140 um2 of standard cells and two spoke RAMs (301,300 um2) at 53% utilization make a core of about
# 3,494 um square; with a 40 um supply ring margin on each side the die is 3,574 um square.
[[goal]]
figure = "die_area_um2"
max = 12800000
