# Physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
FLOW_LEVELS = ppi_bank ppi_top

# ORFS stage targets
orfs_synth = do-yosys-canonicalize do-yosys do-1_synth
orfs_floorplan = do-floorplan
orfs_place = do-place
orfs_cts = do-cts
orfs_route = do-route
orfs_final = do-finish do-gds

# config.mk section read by each stage
section_synth = synthesis
section_floorplan = floorplan
section_place = placement
section_cts = clock tree
section_route = routing
section_final = finishing
section_abstract = finishing
section_parasitics = finishing
section_eco = finishing
section_extract = finishing
section_closure = finishing

# The platform appends the clock gate to its dont-use list. The RTL instantiates that gate, so the list is
# given on the command line, where it replaces the platform's.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

# partition views that the top reads
BANK_VIEWS ?= build/ppi_bank/abstract
BANK_GDS ?= build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.gds

# input files of each stage
# Files that an earlier stage of the same make run writes are named outright: make reads a folder once, so a
# wildcard would miss them in a run from a clean checkout.
BANK_VIEW_FILES = $(addprefix $(BANK_VIEWS)/,ppi_bank.lef ppi_bank_fast.lib ppi_bank_slow.lib ppi_bank_typ.lib)
flow_rtl_ppi_bank = ppi_pkg.sv ppi_bank.sv ppi_bank_combine.sv ppi_bank_fifo.sv ppi_bank_port.sv ppi_bank_ram.sv \
  ppi_bank_readout.sv ppi_clock_gate.sv ppi_sync.sv
flow_rtl_ppi_top = *.sv
flow_inputs_synth = $(wildcard $(addprefix $(or $(RTL_DIR),rtl)/,$(flow_rtl_$(1))) constraints/$(1)*.sdc flow/lib/blackbox_params.tcl)
flow_inputs_floorplan = $(if $(filter ppi_top,$(1)),$(BANK_VIEW_FILES)) $(wildcard flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/scan_replace.tcl flow/lib/rows.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/clock_roots.tcl flow/$(1)/rows.tcl flow/$(1)/pdn.tcl flow/$(1)/blocks.mk)
flow_inputs_place = $(wildcard flow/lib/scan_stitch.tcl flow/lib/connect.tcl flow/$(1)/place.tcl)
flow_inputs_cts = $(wildcard flow/lib/clock*.tcl flow/lib/skew_report.tcl flow/$(1)/clock*.tcl flow/$(1)/legalize.tcl \
  constraints/skew_schedule.tcl constraints/$(1)*.sdc)
flow_inputs_route = $(wildcard $(if $(filter ppi_top,$(1)),flow/lib/partition_antennas.tcl) flow/$(1)/route*.tcl flow/$(1)/legalize.tcl)
flow_inputs_final = $(wildcard flow/lib/final*.tcl flow/$(1)/final.tcl) $(if $(filter ppi_top,$(1)),$(BANK_GDS))
# The level's own sign-off files, named one by one, so that another configuration of the same level (the
# release 1.1 decay ECO's) does not rerun the level's layout stages.
flow_inputs_parasitics = $(wildcard signoff/$(1).limits.toml signoff/$(1).toml constraints/$(1)*.sdc)
flow_inputs_eco = $(wildcard flow/$(1)/eco.tcl flow/lib/eco_procs.tcl $(if $(filter ppi_top,$(1)),mk/eco_top.mk,mk/eco.mk))
flow_inputs_abstract = $(wildcard flow/lib/abstract.tcl)
flow_inputs_extract = $(flow_inputs_parasitics)
flow_inputs_closure = $(wildcard flow/$(1)/closure.tcl flow/lib/clock_pad.tcl flow/lib/eco_procs.tcl flow/lib/clock_procs.tcl \
  mk/eco_top.mk)

# command of each stage
# Each level's ECO reads the sign-off parasitics of the flow's layout. The partition's views are written
# from its ECO's layout with the sign-off parasitics of each corner, one session for each corner. The top
# then has a closure round, a second ECO against the sign-off parasitics of the first one's layout.
flow_results = build/$(1)/results/ihp-sg13g2/$(1)/base
flow_run = $(call orfs,$(1)) $(orfs_$(2))
BANK_SIGNOFF_ECO = build/signoff-eco/ppi_bank
flow_run_parasitics = signoff run signoff/$(1).toml -D layout=base -j $(NUM_CORES) --only parasitics \
  --out build/signoff-base/$(1)
flow_run_eco = $(MAKE) --no-print-directory $(1)-eco-run ECO_PARASITICS=build/signoff-base/$(1)/parasitics \
  TOP_ECO_PARASITICS=build/signoff-base/$(1)/parasitics
flow_run_extract = signoff run signoff/$(1).toml -D layout=eco -j $(NUM_CORES) --only parasitics \
  --out build/signoff-eco/$(1)
flow_run_closure = $(MAKE) --no-print-directory $(1)-closure-run TOP_CLOSURE_PARASITICS=build/signoff-eco/$(1)/parasitics
flow_run_abstract = signoff run signoff/ppi_bank.toml -j $(NUM_CORES) --only parasitics --out $(BANK_SIGNOFF_ECO) && \
  for corner in slow fast typ; do \
    ABSTRACT_DB=build/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.odb ABSTRACT_CORNER=$$$$corner \
    ABSTRACT_SPEF_DIR=$(BANK_SIGNOFF_ECO)/parasitics ABSTRACT_DIR=build/$(1)/abstract FLOW_HOME=$(FLOW_HOME) \
    openroad -no_splash -exit flow/lib/abstract.tcl || exit 1; \
  done

# One stage of one level. Its key hashes the previous stage's key, its section of config.mk and its input
# files, so an edit reruns the flow from the first stage that reads the edited file, and later stages follow.
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p build/$(1)/keys
	@key=$$$$( { $(if $(3),cat build/$(1)/keys/$(3),true); echo "RTL_DIR=$(RTL_DIR)"; \
	    awk -v want="$(section_$(2))" 'BEGIN { cur = "common" } \
	      /^# (synthesis|floorplan|placement|clock tree|routing|finishing)$$$$/ { cur = substr($$$$0, 3); next } \
	      cur == want || (want == "synthesis" && cur == "common")' flow/$(1)/config.mk; \
	    sha256sum $(flow_inputs_$(2)) /dev/null; } | sha256sum | cut -c1-16 ); \
	if [ -f build/$(1)/keys/$(2) ] && [ "$$$$(cat build/$(1)/keys/$(2))" = "$$$$key" ]; then \
	  echo "$(1) $(2): unchanged ($$$$key)"; \
	else \
	  echo "$(1) $(2): running ($$$$key)"; \
	  rm -f build/$(1)/keys/$(2); \
	  { $(if $(flow_run_$(2)),$(flow_run_$(2)),$(flow_run)); } > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }; \
	  echo $$$$key > build/$(1)/keys/$(2); \
	fi
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),synth,)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),floorplan,synth)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),place,floorplan)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),cts,place)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),route,cts)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),final,route)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),parasitics,final)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),eco,parasitics)))
$(eval $(call flow_stage,ppi_bank,abstract,eco))
$(eval $(call flow_stage,ppi_top,extract,eco))
$(eval $(call flow_stage,ppi_top,closure,extract))

# partition views from placement
# They let the top start before the partition is routed. Figures that rest on them are estimates.
.PHONY: ppi_bank-abstract-placed
ppi_bank-abstract-placed: ppi_bank-place
	@$(MAKE) --no-print-directory -f mk/flow.mk ABSTRACT_SOURCE=3_place ppi_bank-abstract-run

.PHONY: ppi_bank-abstract-run
ppi_bank-abstract-run:
	@echo "ppi_bank abstract: views from $(ABSTRACT_SOURCE)"
	@{ for corner in slow fast typ; do \
	    ABSTRACT_DB=$(call flow_results,ppi_bank)/$(ABSTRACT_SOURCE).odb ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=build/ppi_bank/abstract FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/lib/abstract.tcl || exit 1; \
	  done; } > build/ppi_bank/abstract.log 2>&1 || { tail -40 build/ppi_bank/abstract.log; exit 1; }

# continuous integration
# The partition is built through placement and held to its constraints, its floorplan and scan targets and
# its early sign-off; the top is held to its early sign-off on the synthesized netlist.
BANK_PLACED = build/ppi_bank/results/ihp-sg13g2/ppi_bank/base/3_place.odb
TOP_SYNTH = build/ppi_top/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v

.PHONY: ci-flow
# The top's synthesis links the partition as a LEF master, so the views from placement come first.
ci-flow: ppi_bank-place
	@$(MAKE) --no-print-directory ppi_bank-abstract-placed
	@$(MAKE) --no-print-directory ppi_top-synth
	@echo "ci-flow: constraints of the placed partition"
	@CHECK_DB=$(BANK_PLACED) CHECK_SDC=constraints/ppi_bank_flow.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/lib/check_constraints.tcl > build/ppi_bank/check_constraints.log 2>&1 \
	  || { tail -20 build/ppi_bank/check_constraints.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].*(not found|matched no|no .* matched)" build/ppi_bank/check_constraints.log; then \
	  echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	@tail -1 build/ppi_bank/check_constraints.log
	@echo "ci-flow: floorplan and scan targets"
	@CHECK_LEVEL=ppi_bank CHECK_DB=$(BANK_PLACED) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > build/ppi_bank/check_floorplan.log 2>&1 || { grep -E "FAIL|check_floorplan" build/ppi_bank/check_floorplan.log; exit 1; }
	@tail -1 build/ppi_bank/check_floorplan.log
	@echo "ci-flow: early sign-off of the placed partition"
	@signoff run signoff/ppi_bank.toml --early $(BANK_PLACED) > build/ppi_bank/early.log 2>&1 \
	  || { cat build/ppi_bank/early.log; exit 1; }
	@tail -1 build/ppi_bank/early.log
	@echo "ci-flow: early sign-off of the synthesized top"
	@signoff run signoff/ppi_top.toml --early $(TOP_SYNTH) > build/ppi_top/early.log 2>&1 \
	  || { cat build/ppi_top/early.log; exit 1; }
	@tail -1 build/ppi_top/early.log

# layout pictures
# make ppi_bank-picture STAGE=3_place writes build/pictures/ppi_bank_base_3_place.png; VARIANT names another
# flow variant (eco, closure) and CLOCK=1 draws the clock nets' flight lines over the cells.
STAGE ?= 3_place
VARIANT ?= base
picture_name = $*_$(VARIANT)_$(STAGE)$(if $(CLOCK),_clock)
.PHONY: ppi_bank-picture ppi_top-picture
ppi_bank-picture ppi_top-picture: %-picture:
	@mkdir -p build/pictures
	@PICTURE_DB=build/$*/results/ihp-sg13g2/$*/$(VARIANT)/$(STAGE).odb PICTURE_BOXES=build/pictures/$(picture_name).txt \
	  PICTURE_CLOCK=$(CLOCK) openroad -no_splash -exit flow/lib/picture.tcl > build/pictures/$(picture_name).log 2>&1
	@$(PYTHON_EXE) flow/lib/picture.py build/pictures/$(picture_name).txt build/pictures/$(picture_name).png

# skew schedule against the built tree
.PHONY: ppi_bank-skew ppi_top-skew
ppi_bank-skew ppi_top-skew: %-skew:
	@SKEW_DB=$(call flow_results,$*)/$(or $(SKEW_STAGE),4_cts).odb SKEW_SDC=constraints/$*_flow.sdc SKEW_LEVEL=$* \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/lib/skew_report.tcl 2>&1 | grep -E "skew|Error"

# TopMetal2 spacing of the top's layout
.PHONY: ppi_top-tm2
ppi_top-tm2:
	@$(PYTHON_EXE) scripts/check_tm2_spacing.py build/ppi_top/results/ihp-sg13g2/ppi_top/$(or $(TM2_LAYOUT),closure)/6_final.gds
