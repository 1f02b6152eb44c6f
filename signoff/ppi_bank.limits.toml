# Leuser-PPI bank partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the partition's estimate of 14,000 cells
cells = 28000

[limits]
# 3% per rail shared between the partition and the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift clock, on the partition's clock port in shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# partition outline, fixed at RTL freeze
# The final layout's 308,909 um2 of standard cells and 1,055,785 um2 of macros at 53% utilization, with
# the die margin, come to 2,613,000 um2; the bound leaves 1% for the cells that the gated clocks add.
[[goal]]
figure = "die_area_um2"
max = 2640000
