# Top level sign-off
include = "signoff/ppi_top.limits.toml"
design = "designs/ppi_top.json"

[files]
synth = "build/ppi_top/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v"
odb = "build/ppi_top/results/ihp-sg13g2/ppi_top/base/6_final.odb"
gds = "build/ppi_top/results/ihp-sg13g2/ppi_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppi_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# hardened partition, four placements
[[macro]]
name = "ppi_bank"
lef = "build/ppi_bank/abstract/ppi_bank.lef"
gds = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/base/6_final.gds"
lib = { slow = "build/ppi_bank/abstract/ppi_bank_slow.lib", typical = "build/ppi_bank/abstract/ppi_bank_typ.lib", fast = "build/ppi_bank/abstract/ppi_bank_fast.lib" }

# scan flops are swapped in after synthesis and the top's own chains stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones at the floorplan and the top's four chains are stitched by location after global placement; the RTL ties those scan outputs low and passes the partitions' chains through."

# lockup latches where a chain passes from one clock root to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A lockup latch, open while the launching clock is low, holds the last bit of one clock root's segment for the next root's first flop in shift mode."

# scan ports in functional mode
# Every chain ends on a core_clk register, so the scan outputs are timed in functional mode too, with half
# the period outside since the tester reads nothing then.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports in shift mode
# The tester drives and samples every pin against scan_clk with the scan budget.
[[timing.port]]
name = "vid_t*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pix_t*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
