# Top level sign-off, release 1.3 functional fixes
include = "signoff/ppi_top.limits.toml"
design = "designs/ppi_top_fix.json"
patience = 4

# The layout is release 1.2's with the functional ECO of release 1.3, and the partition's spare layout in each
# placement; the reference netlist is the synthesis of the release 1.3 RTL.
[files]
synth = "build/ppi_top_fix/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v"
odb = "build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.odb"
gds = "build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.gds"

# changes against the released layout
# Every release 1.2 cell keeps its place and master, and the pins and the outline stay, except the cells
# listed: the old logic that the ECO removed and the registers that took the new netlist's names.
[frozen]
start = "build/ppi_top/results/ihp-sg13g2/ppi_top/spare_fix/6_final.odb"
keep = ["placement", "pins", "outline"]
except = []
reason = "Release 1.3 replaces the logic at the register inputs whose function the RTL fixes change and removes the old logic that then drives nothing; the registers whose reset was removed keep their place under the new netlist's names."
# size of the ECO
# flow/lib/fix_frozen.py sets each bound to the count that the stage logged before this run: the cells it
# added and removed, and the signal nets it routed, which are all of them, since the ECO routes the whole
# top again.
[[goal]]
figure = "cells_added"
max = 1500
[[goal]]
figure = "cells_removed"
max = 1500
[[goal]]
figure = "nets_rerouted"
max = 3000
# decay in standby, from the ports
[[extra_bench]]
top = "ppi_decay_tb"
files = ["tb/ppi_tb_model.sv", "tb/ppi_tb_video.sv", "tb/ppi_tb_ring.sv", "tb/ppi_tb_pixels.sv", "tests/decay/ppi_decay_tb.sv"]
plusargs = ["+test=decay_standby", "+test=decay_interval_change", "+test=decay_core_reset", "+test=decay_beside_traffic",
            "+test=recenter_standby", "+test=decay_waiting_commit"]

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
# Its sign-off run is the spare configuration's, which does not write build/signoff/ppi_bank.
report = "build/signoff/ppi_bank_spare/report.json"
lef = "build/ppi_bank/abstract_spare/ppi_bank.lef"
gds = "build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.gds"
lib = { slow = "build/ppi_bank/abstract_spare/ppi_bank_slow.lib", typical = "build/ppi_bank/abstract_spare/ppi_bank_typ.lib", fast = "build/ppi_bank/abstract_spare/ppi_bank_fast.lib" }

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
reason = "The register file holds the read data and error, which have no reset, from its acknowledge toggle until the next request; the ring node loads them when the toggle leaves its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_register", "u_ring_node.request_write"]
reason = "The ring node holds a request's address, data and direction, which have no reset, from its request toggle until the acknowledge returns; the register file decodes them only in the cycle after the toggle leaves its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_readout.u_fifo.storage"]
reason = "Pixel FIFO words are written in the core domain and read in the pixel domain only at addresses that the synchronized write pointer has passed."
