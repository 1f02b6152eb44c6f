# Routed ECO of the top level

# make ppi_top-eco-run edits the routed top against the sign-off parasitics in TOP_ECO_PARASITICS and writes
# the final report and the GDS of the flow variant eco.
TOP_ECO_PARASITICS ?= build/signoff-base/ppi_top/parasitics

top_eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ppi_top/config.mk WORK_HOME=$(CURDIR)/build/ppi_top \
  FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: ppi_top-eco-run
ppi_top-eco-run:
	@test -f $(TOP_ECO_PARASITICS)/slow_1p08V_125C.spef || { echo "ppi_top eco: no parasitics in $(TOP_ECO_PARASITICS)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,build/ppi_top/$(dir)/ihp-sg13g2/ppi_top/eco)
	@echo "ppi_top eco: editing build/ppi_top into variant eco"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=eco ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)) \
	  BANK_VIEWS=$(abspath $(BANK_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" openroad -no_splash -exit flow/ppi_top/eco.tcl > build/ppi_top/eco_edit.log 2>&1 \
	  || { tail -40 build/ppi_top/eco_edit.log; exit 1; }
	@grep "^eco:" build/ppi_top/eco_edit.log
	@echo "ppi_top eco: final report and GDS"
	@$(top_eco_orfs) do-6_report do-gds > build/ppi_top/eco_final.log 2>&1 \
	  || { tail -40 build/ppi_top/eco_final.log; exit 1; }
	@ls build/ppi_top/results/ihp-sg13g2/ppi_top/eco/6_final.odb build/ppi_top/results/ihp-sg13g2/ppi_top/eco/6_final.gds

# make ppi_top-closure-run edits the routed ECO against its own sign-off parasitics in TOP_CLOSURE_PARASITICS
# and writes the final report and the GDS of the flow variant closure.
TOP_CLOSURE_PARASITICS ?= build/signoff-eco/ppi_top/parasitics

# the partitions' clock pins and mean register insertion, as the tree step reads them
top_clock_setting = $(shell awk '$$1 == "export" && $$2 == "$(1)" {print $$4}' flow/ppi_top/config.mk)

.PHONY: ppi_top-closure-run
ppi_top-closure-run:
	@test -f $(TOP_CLOSURE_PARASITICS)/typ_1p20V_25C.spef || { echo "ppi_top closure: no parasitics in $(TOP_CLOSURE_PARASITICS)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,build/ppi_top/$(dir)/ihp-sg13g2/ppi_top/closure)
	@echo "ppi_top closure: editing variant eco into variant closure"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=closure ECO_PARASITICS=$(abspath $(TOP_CLOSURE_PARASITICS)) \
	  PARTITION_CLOCK_PINS='$(call top_clock_setting,PARTITION_CLOCK_PINS)' \
	  PARTITION_INSERTION_NS=$(call top_clock_setting,PARTITION_INSERTION_NS) \
	  BANK_VIEWS=$(abspath $(BANK_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" openroad -no_splash -exit flow/ppi_top/closure.tcl > build/ppi_top/closure_edit.log 2>&1 \
	  || { tail -40 build/ppi_top/closure_edit.log; exit 1; }
	@grep "^eco:" build/ppi_top/closure_edit.log
	@echo "ppi_top closure: final report and GDS"
	@$(subst FLOW_VARIANT=eco,FLOW_VARIANT=closure,$(top_eco_orfs)) do-6_report do-gds > build/ppi_top/closure_final.log 2>&1 \
	  || { tail -40 build/ppi_top/closure_final.log; exit 1; }
	@ls build/ppi_top/results/ihp-sg13g2/ppi_top/closure/6_final.odb build/ppi_top/results/ihp-sg13g2/ppi_top/closure/6_final.gds
