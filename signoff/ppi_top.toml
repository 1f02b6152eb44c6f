# Top level sign-off
include = "signoff/ppi_top.limits.toml"
design = "designs/ppi_top.json"
patience = 4

# The signed-off layout is the closure round's, a second routed ECO; -D layout=base judges the flow's own
# result, whose parasitics the first ECO reads, and -D layout=eco the first ECO's, whose parasitics the
# closure round reads.
[vars]
layout = "closure"

[files]
synth = "build/ppi_top/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v"
odb = "build/ppi_top/results/ihp-sg13g2/ppi_top/$layout/6_final.odb"
gds = "build/ppi_top/results/ihp-sg13g2/ppi_top/$layout/6_final.gds"

# The kit's extra rules are left out, as a release run does above 10,000 cells.
[decks]
extra_rules = false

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
gds = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.gds"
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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_readout.u_fifo.read_gray", "u_readout.u_fifo.write_gray", "u_readout.u_fifo.write_binary[4]",
        "u_readout.u_fifo.read_in_reset", "u_readout.u_fifo.write_in_reset",
        "u_regs.acknowledge_toggle", "u_regs.core_in_reset",
        "u_ring_node.request_toggle", "u_ring_node.ring_in_reset",
        "u_spoke_setup.release_toggle", "u_spoke_setup.core_in_reset",
        "u_video_rx.spoke_toggle", "u_video_rx.drop_toggle", "u_video_rx.vid_in_reset"]
reason = "Gray pointers of the pixel FIFO (the top bit of the write count is shared with its Gray code), request, acknowledge, spoke, drop and release toggles, and each side's in-reset flag, each into a chain of two or more stages."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "vid_rst_n", "pix_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.release_stage", "u_vid_reset_sync.release_stage", "u_pix_reset_sync.release_stage", "u_ring_reset_sync.release_stage"]
reason = "Each domain's reset pin is asserted asynchronously and released through its own two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_video_rx.spoke_azimuth", "u_video_rx.spoke_heading"]
to = ["u_spoke_setup.bearing"]
reason = "The spoke's azimuth and heading are held in the video domain from the spoke toggle until the release toggle returns; spoke setup loads them only after the toggle has passed its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data", "u_regs.acknowledge_error"]
to = ["u_ring_node.response_data", "u_ring_node.response_error"]
reason = "The register file holds the read data and error from its acknowledge toggle until the next request, or until a core reset clears them, which can come while the toggle is still in the ring node's synchronizer and then gives an OK response with data 0 (mended in release 1.3); the ring node loads them when the toggle leaves its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_register", "u_ring_node.request_write"]
reason = "The ring node holds a request's address, data and direction from its request toggle until the acknowledge returns, or until a ring reset clears them, which can reach the register file inside the cycle that decodes them (mended in release 1.3); the register file decodes them only in the cycle after the toggle leaves its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_readout.u_fifo.storage"]
reason = "Pixel FIFO words are written in the core domain and read in the pixel domain only at addresses that the synchronized write pointer has passed."
