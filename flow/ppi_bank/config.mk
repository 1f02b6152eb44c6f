# Bank partition flow settings

export DESIGN_NAME = ppi_bank
export DESIGN_NICKNAME = ppi_bank
export PLATFORM = ihp-sg13g2

export RTL_DIR ?= rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,ppi_pkg.sv ppi_bank.sv ppi_bank_combine.sv ppi_bank_fifo.sv \
                       ppi_bank_port.sv ppi_bank_ram.sv ppi_bank_readout.sv ppi_clock_gate.sv ppi_sync.sv)
export SDC_FILE = constraints/ppi_bank_flow.sdc

# bank RAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_RAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_RAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK_RAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_RAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

export FLOW_LIB = flow/lib
export BLOCK_DIR = flow/ppi_bank

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# floorplan
export DIE_AREA = 0 0 1669.92 1564.92
export CORE_AREA = 4.80 3.78 1665.12 1561.14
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
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# The RAMs' read data pins allow 64 fF and their inputs 0.595 ns, and sign-off's wires came out longer than
# placement's estimate, so repair keeps a margin on both.
export CAP_MARGIN = 30
export SLEW_MARGIN = 20

# clock tree
# The three clock gates each get a buf_16 at their output and the tree builder's latency balancing ahead of
# them is taken out (CLOCK_ROOT_DRIVERS): the macro gate alone drove its 0.1 pF net at a 0.66 ns slew, and
# the ports' registers behind it came 0.75 ns after the rest, which every other register was padded up to
# (partition mean 2.99 ns in bank-gated). Stations every 200 um rather than 100 um halve the repeaters of
# the tree's upper levels. A trial of both on the bank-gated placement brought the registers to 1.81 ns and
# the setup slack after the tree from +0.01 to +0.23 ns (runs/bank-root-drivers).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CLOCK_ROOT_DRIVERS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/clock_detach.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC = $(SDC_FILE)
# Sign-off's extraction took about 50 ps of hold from the flow's at the fast corner, so repair keeps 0.1 ns.
export HOLD_SLACK_MARGIN = 0.10
export SETUP_SLACK_MARGIN = 0.0

# routing


# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_RAM).gds
export SKIP_REPORT_METRICS = 0
