# Routed ECO of the bank partition

# make ppi_bank-eco-run edits the routed partition under ECO_WORK_HOME against the sign-off parasitics in
# ECO_PARASITICS, and writes the final report and the GDS of the flow variant ECO_VARIANT.
ECO_WORK_HOME ?= $(or $(WORK_HOME),build/ppi_bank)
ECO_PARASITICS ?= build/signoff/ppi_bank/parasitics
ECO_VARIANT ?= eco

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ppi_bank/config.mk WORK_HOME=$(abspath $(ECO_WORK_HOME)) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: ppi_bank-eco-run
ppi_bank-eco-run:
	@test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef || { echo "ppi_bank eco: no parasitics in $(ECO_PARASITICS)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,$(ECO_WORK_HOME)/$(dir)/ihp-sg13g2/ppi_bank/$(ECO_VARIANT))
	@echo "ppi_bank eco: editing $(ECO_WORK_HOME) into variant $(ECO_VARIANT)"
	@WORK_HOME=$(abspath $(ECO_WORK_HOME)) FLOW_VARIANT=$(ECO_VARIANT) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  openroad -no_splash -exit flow/ppi_bank/eco.tcl > $(ECO_WORK_HOME)/eco_edit.log 2>&1 \
	  || { tail -40 $(ECO_WORK_HOME)/eco_edit.log; exit 1; }
	@grep "^eco:" $(ECO_WORK_HOME)/eco_edit.log
	@echo "ppi_bank eco: final report and GDS"
	@$(eco_orfs) do-6_report do-gds > $(ECO_WORK_HOME)/eco_final.log 2>&1 \
	  || { tail -40 $(ECO_WORK_HOME)/eco_final.log; exit 1; }
	@ls $(ECO_WORK_HOME)/results/ihp-sg13g2/ppi_bank/$(ECO_VARIANT)/6_final.odb $(ECO_WORK_HOME)/results/ihp-sg13g2/ppi_bank/$(ECO_VARIANT)/6_final.gds
