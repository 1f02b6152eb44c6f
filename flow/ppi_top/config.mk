# Top level flow settings

export DESIGN_NAME = ppi_top
export DESIGN_NICKNAME = ppi_top
export PLATFORM = ihp-sg13g2

export RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/ppi_pkg.sv $(filter-out $(RTL_DIR)/ppi_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = constraints/ppi_top_flow.sdc

# spoke RAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SPOKE_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SPOKE_RAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SPOKE_RAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SPOKE_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SPOKE_RAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# bank partition views
# The partition is a hardened block: synthesis keeps it as a black box and the later stages read its abstract.
# The frontend still resolves every module below the black box, so the bank RAM's view is read too.
BANK_VIEWS = build/ppi_bank/abstract
export SYNTH_BLACKBOXES = ppi_bank
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/blackbox_params.tcl
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LEFS += $(wildcard $(BANK_VIEWS)/ppi_bank.lef)
export ADDITIONAL_SLOW_LIBS += $(wildcard $(BANK_VIEWS)/ppi_bank_slow.lib)
export ADDITIONAL_FAST_LIBS += $(wildcard $(BANK_VIEWS)/ppi_bank_fast.lib)

export FLOW_LIB = flow/lib
export BLOCK_DIR = flow/ppi_top

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# floorplan
export DIE_AREA = 0 0 3799.20 3504.06
export CORE_AREA = 28.80 26.46 3770.40 3477.60
export STRIP_HEIGHT = 300
export SPINE_WIDTH = 200
export BANK_CHANNEL = 20
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export SCAN_CHAINS = 4
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder's long-wire repair drops buffers on a straight line, over the partitions too, where no
# row is left, and its latency balancing delays the free registers by a gated branch's depth. The clock step
# repairs the long clock wires itself, moves such buffers off the partitions, joins the gates at the root
# and balances the branches.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE)
export PRE_CTS_TCL = $(FLOW_LIB)/clock_detach.tcl
export CLOCK_ROOT_DRIVERS = 1
export PARTITION_CLOCK_PINS = u_bank*/core_clk
export PARTITION_INSERTION_NS = 2.82
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/partition_antennas.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SPOKE_RAM).gds build/ppi_bank/results/ihp-sg13g2/ppi_bank/base/6_final.gds
