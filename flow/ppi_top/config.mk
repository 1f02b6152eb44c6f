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
BANK_BUILD ?= build/ppi_bank
BANK_VIEWS ?= $(BANK_BUILD)/abstract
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
# The strip is as high as the spoke RAMs (220 um) with their pin row and the video receiver above them, and
# the spine as wide as the partitions' interface logic and the clock trunks need. Judged at global route on
# placement (runs/top-floorplan): 300 um and 220 um route without overflow, where the RAMs stand west of
# the spine's foot; with the RAMs astride the foot the channel above their pins overflowed.
export STRIP_HEIGHT = 300
export SPINE_WIDTH = 220
export BANK_CHANNEL = 20

# outline from the partition's views
# The core holds two partition columns with the spine between them, and the strip, two partition rows and
# the channel above each other, rounded up to whole sites (0.48 um) and rows (3.78 um). The ring takes
# 28.80 um and 26.46 um beside the core.
BANK_SIZE := $(or $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(BANK_VIEWS)/ppi_bank.lef 2>/dev/null),1669.92 1564.92)
CORE_SIZE := $(shell echo $(BANK_SIZE) | awk '{ \
  w = 2 * $$1 + $(SPINE_WIDTH); h = $(STRIP_HEIGHT) + 2 * $$2 + $(BANK_CHANNEL); \
  printf "%.2f %.2f", int(w / 0.48 + 0.999) * 0.48, int(h / 3.78 + 0.999) * 3.78 }')
export CORE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "28.80 26.46 %.2f %.2f", 28.80 + $$1, 26.46 + $$2}')
export DIE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "0 0 %.2f %.2f", 57.60 + $$1, 52.92 + $$2}')
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/rows.tcl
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
# row is left. It moves H-tree buffers that fall on a partition to the partition's far edge, and its latency
# balancing delays the free registers by a gated branch's depth. The clock step repairs the long clock
# wires itself, moves such buffers off the partitions, runs a trunk to the partitions and brings every
# register to their arrival.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_pre.tcl
export CLOCK_ROOT_DRIVERS = 1
export PARTITION_CLOCK_PINS = u_bank*/core_clk
# mean register arrival behind a partition's clock pin at the slow corner, from the partition's routed ECO
# on its sign-off extraction (run bank-rooted, eco: core_clk registers from 2.121 to 2.279 ns, mean 2.205)
export PARTITION_INSERTION_NS = 2.21
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
# The junction of the strip and the spine keeps some overflow after the congestion iterations, which the
# detailed router resolves, so global routing accepts it instead of relaxing one clock net at a time.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The test-mode muxes select the clocks ahead of the port budgets' reference pins, and the stock metrics
# report never ends on such a design. Timing is reported by the flow's own report instead.
export SKIP_REPORT_METRICS = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
BANK_GDS ?= $(BANK_BUILD)/results/ihp-sg13g2/ppi_bank/eco/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SPOKE_RAM).gds $(BANK_GDS)
