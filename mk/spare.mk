# Release 1.2 spare cells

BANK_SPARE_VIEWS = build/ppi_bank/abstract_spare
BANK_SPARE_RESULTS = build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare
BANK_SPARE_GDS = $(BANK_SPARE_RESULTS)/6_final.gds
BANK_SPARE_VIEW_FILES = $(addprefix $(BANK_SPARE_VIEWS)/,ppi_bank.lef ppi_bank_fast.lib ppi_bank_slow.lib ppi_bank_typ.lib)
BANK_SPARE_SIGNOFF_VIEWS = build/signoff-spare-views/ppi_bank
TOP_SPARE_RESULTS = build/ppi_top/results/ihp-sg13g2/ppi_top/spare
spare_start_ppi_bank = build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.odb
spare_start_ppi_top = build/ppi_top/results/ihp-sg13g2/ppi_top/decay/6_final.odb

# spare ECO of each level
# The partition's starts from its released ECO layout and the top's from the release 1.1 decay layout. The
# top's key also hashes the partition's new GDS and views, which its final stage merges and reads.
section_spare = finishing
flow_inputs_spare = $(wildcard flow/lib/spare_eco.tcl flow/lib/spare_procs.tcl flow/$(1)/spare_plan.tcl mk/spare.mk) \
  $(if $(filter ppi_top,$(1)),$(BANK_SPARE_GDS) $(BANK_SPARE_VIEW_FILES))
flow_run_spare = $(MAKE) --no-print-directory $(1)-spare-run
$(eval $(call flow_stage,ppi_bank,spare,eco))
$(eval $(call flow_stage,ppi_top,spare,decay))
ppi_top-spare: ppi_bank-spare_views

# partition views of the spare layout
# The sign-off parasitics of the new layout, then one session a corner, as for release 1.0's views.
section_spare_views = finishing
flow_inputs_spare_views = $(wildcard flow/lib/abstract.tcl signoff/ppi_bank_spare.toml signoff/ppi_bank.limits.toml \
  constraints/ppi_bank*.sdc)
flow_run_spare_views = signoff run signoff/ppi_bank_spare.toml -j $(NUM_CORES) --only parasitics \
  --out $(BANK_SPARE_SIGNOFF_VIEWS) && \
  for corner in slow fast typ; do \
    ABSTRACT_DB=$(BANK_SPARE_RESULTS)/6_final.odb ABSTRACT_CORNER=$$$$corner \
    ABSTRACT_SPEF_DIR=$(BANK_SPARE_SIGNOFF_VIEWS)/parasitics ABSTRACT_DIR=$(BANK_SPARE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_splash -exit flow/lib/abstract.tcl || exit 1; \
  done
$(eval $(call flow_stage,ppi_bank,spare_views,spare))

spare_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=spare \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
  $(if $(filter ppi_top,$(1)),BANK_VIEWS=$(BANK_SPARE_VIEWS) BANK_GDS=$(CURDIR)/$(BANK_SPARE_GDS))

# make LEVEL-spare-run places the level's spare clusters on its released layout and writes the final report
# and the GDS of the flow variant spare.
.PHONY: ppi_bank-spare-run ppi_top-spare-run
ppi_bank-spare-run ppi_top-spare-run: %-spare-run:
	@test -f $(spare_start_$*) || { echo "$* spare: no released layout $(spare_start_$*)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,build/$*/$(dir)/ihp-sg13g2/$*/spare)
	@echo "$* spare: clusters on $(spare_start_$*)"
	@SPARE_LEVEL=$* SPARE_START=$(spare_start_$*) WORK_HOME=$(CURDIR)/build/$* FLOW_VARIANT=spare NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -exit flow/lib/spare_eco.tcl > build/$*/spare_edit.log 2>&1 \
	  || { tail -40 build/$*/spare_edit.log; exit 1; }
	@grep -E "^spare: [0-9a-z]" build/$*/spare_edit.log | grep -v "^spare: cluster"
	@echo "$* spare: final report and GDS"
	@$(call spare_orfs,$*) do-6_report do-gds > build/$*/spare_final.log 2>&1 \
	  || { tail -40 build/$*/spare_final.log; exit 1; }
	@ls build/$*/results/ihp-sg13g2/$*/spare/6_final.odb build/$*/results/ihp-sg13g2/$*/spare/6_final.gds
