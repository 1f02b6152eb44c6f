# Sign-off DRC fix of the top's spare ECO

# The stage reroutes the nets that flow/ppi_top/spare_fix.tcl lists on the spare layout and writes the final
# report and the GDS of the flow variant spare_fix, which release 1.2 signs off.
TOP_SPARE_FIX_RESULTS = build/ppi_top/results/ihp-sg13g2/ppi_top/spare_fix
section_spare_fix = finishing
flow_inputs_spare_fix = $(wildcard flow/ppi_top/spare_fix.tcl mk/spare_fix.mk)
flow_run_spare_fix = $(MAKE) --no-print-directory ppi_top-spare_fix-run
$(eval $(call flow_stage,ppi_top,spare_fix,spare))

.PHONY: ppi_top-spare_fix-run
ppi_top-spare_fix-run:
	@mkdir -p $(foreach dir,results logs reports objects,build/ppi_top/$(dir)/ihp-sg13g2/ppi_top/spare_fix)
	@echo "ppi_top spare_fix: rerouting on $(TOP_SPARE_RESULTS)/6_final.odb"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=spare_fix NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -exit flow/ppi_top/spare_fix.tcl > build/ppi_top/spare_fix_edit.log 2>&1 \
	  || { tail -40 build/ppi_top/spare_fix_edit.log; exit 1; }
	@grep "^spare fix:" build/ppi_top/spare_fix_edit.log
	@echo "ppi_top spare_fix: final report and GDS"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/ppi_top/config.mk WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=spare_fix \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
	  BANK_VIEWS=$(BANK_SPARE_VIEWS) BANK_GDS=$(CURDIR)/$(BANK_SPARE_GDS) do-6_report do-gds \
	  > build/ppi_top/spare_fix_final.log 2>&1 || { tail -40 build/ppi_top/spare_fix_final.log; exit 1; }
	@ls $(TOP_SPARE_FIX_RESULTS)/6_final.odb $(TOP_SPARE_FIX_RESULTS)/6_final.gds
