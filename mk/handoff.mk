# Hand-off views for chip integration

# Every view comes from the signed-off layouts of both levels and their sign-off folders. Nothing is written
# unless each level's last sign-off run gave SIGNOFF PASS and read exactly the layouts, partition views and
# constraints that the hand-off takes. Each session runs on one thread, HANDOFF_JOBS at a time.
HANDOFF ?= build/handoff
HANDOFF_JOBS ?= 4
# The defaults hand off release 1.3. Release 1.2 takes TOP_SIGNOFF=build/signoff/ppi_top_spare
# TOP_SIGNOFF_NAME=ppi_top_spare and the spare_fix layout. Release 1.1 takes BANK_SIGNOFF=build/signoff/ppi_bank
# TOP_SIGNOFF=build/signoff/ppi_top_eco TOP_SIGNOFF_NAME=ppi_top_eco BANK_SIGNOFF_NAME=ppi_bank, the eco and decay layouts,
# HANDOFF_BANK_VIEWS=build/ppi_bank/abstract, its partition GDS and HANDOFF_SPARES=.
BANK_SIGNOFF ?= build/signoff/ppi_bank_spare
TOP_SIGNOFF ?= build/signoff/ppi_top_fix
TOP_SIGNOFF_NAME ?= ppi_top_fix
BANK_SIGNOFF_NAME ?= ppi_bank_spare
TOP_GDS ?= build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.gds
TOP_FINAL_DB ?= build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.odb
BANK_FINAL_DB ?= build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.odb
HANDOFF_BANK_VIEWS ?= $(BANK_SPARE_VIEWS)
HANDOFF_BANK_GDS ?= $(BANK_SPARE_GDS)
HANDOFF_SPARES ?= 1
handoff_bank_view_files = $(addprefix $(HANDOFF_BANK_VIEWS)/,ppi_bank.lef ppi_bank_fast.lib ppi_bank_slow.lib ppi_bank_typ.lib)

handoff_corners = slow typ fast
handoff_modes = func shift
handoff_extraction_slow = slow_1p08V_125C
handoff_extraction_typ = typ_1p20V_25C
handoff_extraction_fast = fast_1p32V_m40C
handoff_signoff_ppi_bank = $(BANK_SIGNOFF)
handoff_signoff_ppi_top = $(TOP_SIGNOFF)
handoff_work = $(HANDOFF)/work
handoff_env = BANK_DIR=$(BANK_SIGNOFF) TOP_DIR=$(TOP_SIGNOFF) BANK_VIEWS=$(HANDOFF_BANK_VIEWS) FLOW_HOME=$(FLOW_HOME)

# views of each level
handoff_level_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).lef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef port_arcs_$(corner).rst) \
  $(foreach mode,$(handoff_modes),constraints/$(1)_$(mode).sdc $(1)_$(mode)_effective.sdc) constraints/$(1).sdc)
HANDOFF_VIEWS = $(call handoff_level_views,ppi_bank) $(call handoff_level_views,ppi_top) \
  $(HANDOFF)/ppi_top/ppi_bank_blackbox.v $(HANDOFF)/ppi_top/skew_schedule.rst \
  $(if $(HANDOFF_SPARES),$(HANDOFF)/ppi_bank/spare_clusters.rst $(HANDOFF)/ppi_top/spare_clusters.rst)
handoff_stamps = $(foreach level,ppi_bank ppi_top,$(foreach mode,$(handoff_modes),$(handoff_work)/$(level)_$(mode).replayed.ok))

.PHONY: handoff handoff-state handoff-views handoff-check

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-state && \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views && \
	$(MAKE) --no-print-directory handoff-check; status=$$?; \
	echo "handoff: $$(( $$(date +%s) - start )) s"; exit $$status

# sign-off verdicts and the files that the runs read
handoff-state:
	@$(PYTHON) scripts/handoff/signoff_state.py $(BANK_SIGNOFF_NAME) $(BANK_SIGNOFF) \
	  $(addprefix --expect ,$(BANK_FINAL_DB) $(HANDOFF_BANK_GDS) $(foreach mode,$(handoff_modes),constraints/ppi_bank_$(mode).sdc))
	@$(PYTHON) scripts/handoff/signoff_state.py $(TOP_SIGNOFF_NAME) $(TOP_SIGNOFF) \
	  $(addprefix --expect ,$(TOP_FINAL_DB) $(TOP_GDS) $(HANDOFF_BANK_GDS) $(handoff_bank_view_files) \
	  $(foreach mode,$(handoff_modes),constraints/ppi_top_$(mode).sdc))

# The long sessions are named first so that they start first.
handoff-views: $(handoff_work)/skew_slow.rst $(handoff_work)/skew_fast.rst \
  $(foreach corner,$(handoff_corners),$(HANDOFF)/ppi_top/ppi_top_$(corner).lib) $(HANDOFF_VIEWS) $(handoff_stamps)

# layouts
$(HANDOFF)/ppi_bank/ppi_bank.gds: $(HANDOFF_BANK_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ppi_top/ppi_top.gds: $(TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# netlists, and the partition as a black box for the top's
$(HANDOFF)/ppi_bank/ppi_bank.v: $(BANK_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ppi_top/ppi_top.v: $(TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ppi_top/ppi_bank_blackbox.v: $(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v scripts/handoff/blackbox.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff/blackbox.py $(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v $@ || { rm -f $@; exit 1; }

# sign-off extraction of each corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(handoff_signoff_$(1))/parasitics/$(handoff_extraction_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,ppi_bank ppi_top,$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,$(level),$(corner)))))

# constraints as sign-off read them, and as its timing session wrote them out
# The mode files source the level's common file by a path from the project's root, so the set keeps that
# path under constraints/.
$(HANDOFF)/ppi_bank/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ppi_top/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

define handoff_effective
$(HANDOFF)/$(1)/$(1)_$(2)_effective.sdc: $(handoff_signoff_$(1))/timing/$(2)/slow_1p08V_125C/effective.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_work)/$(1)_$(2).replayed.ok: constraints/$(1)_$(2).sdc constraints/$(1).sdc scripts/handoff/sdc_replay.tcl \
  $(handoff_signoff_$(1))/timing/$(2)/slow_1p08V_125C/effective.sdc
	@mkdir -p $(handoff_work)
	@$(handoff_env) REPLAY_LEVEL=$(1) REPLAY_MODE=$(2) REPLAY_DIR=$(handoff_work) \
	  sta -no_splash -threads 1 -exit scripts/handoff/sdc_replay.tcl > $(handoff_work)/sdc_replay_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL) sdc_replay|^sdc_replay:" $(handoff_work)/sdc_replay_$(1)_$(2).log; \
	  grep -qE "^PASS sdc_replay" $(handoff_work)/sdc_replay_$(1)_$(2).log && [ $$$$status -eq 0 ] || \
	  { echo "FAIL handoff: $(1) $(2) constraints differ from sign-off's, see $(handoff_work)/sdc_replay_$(1)_$(2).log"; exit 1; }
	@touch $$@
endef
$(foreach level,ppi_bank ppi_top,$(foreach mode,$(handoff_modes),$(eval $(call handoff_effective,$(level),$(mode)))))

# partition abstract, as the top was signed off with it
$(HANDOFF)/ppi_bank/ppi_bank.lef: $(HANDOFF_BANK_VIEWS)/ppi_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ppi_bank/ppi_bank_%.lib: $(HANDOFF_BANK_VIEWS)/ppi_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

# block abstract of the top
# One openroad session for each corner, and one for the LEF.
top_abstract_inputs = $(TOP_SIGNOFF)/layout/final.odb scripts/handoff/top_abstract.tcl constraints/ppi_top_func.sdc \
  constraints/ppi_top.sdc
$(HANDOFF)/ppi_top/ppi_top.lef: $(top_abstract_inputs)
	@mkdir -p $(@D) $(handoff_work)
	@echo "handoff: ppi_top LEF"
	@$(handoff_env) ABSTRACT_VIEW=lef ABSTRACT_DIR=$(@D) openroad -no_splash -threads 1 -exit \
	  scripts/handoff/top_abstract.tcl > $(handoff_work)/top_abstract_lef.log 2>&1 || \
	  { tail -20 $(handoff_work)/top_abstract_lef.log; rm -f $@; exit 1; }

$(HANDOFF)/ppi_top/ppi_top_%.lib: $(top_abstract_inputs) $(HANDOFF_BANK_VIEWS)/ppi_bank_%.lib
	@mkdir -p $(@D) $(handoff_work)
	@echo "handoff: ppi_top $* Liberty"
	@$(handoff_env) ABSTRACT_VIEW=liberty ABSTRACT_CORNER=$* ABSTRACT_DIR=$(@D) openroad -no_splash -threads 1 -exit \
	  scripts/handoff/top_abstract.tcl > $(handoff_work)/top_abstract_$*.log 2>&1 || \
	  { tail -20 $(handoff_work)/top_abstract_$*.log; rm -f $@; exit 1; }

# each Liberty view against its level's timing at the same corner
# The reference side reads the sign-off database in openroad, the view is read back in sta. The table is
# kept in the work folder when the view misses.
define handoff_arcs
$(HANDOFF)/$(1)/port_arcs_$(2).rst: $(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter ppi_top,$(1)),$(HANDOFF)/ppi_bank/ppi_bank_$(2).lib) \
  $(handoff_signoff_$(1))/layout/final.odb $(handoff_signoff_$(1))/parasitics/$(handoff_extraction_$(2)).spef \
  scripts/handoff/port_arcs.tcl
	@mkdir -p $(handoff_work)
	@echo "handoff: $(1) $(2) Liberty against the level's timing"
	@$(handoff_env) ARCS_LEVEL=$(1) ARCS_CORNER=$(2) ARCS_VIEWS=$(HANDOFF) ARCS_WORK=$(handoff_work) ARCS_SIDE=reference \
	  openroad -no_splash -threads 1 -exit scripts/handoff/port_arcs.tcl > $(handoff_work)/port_arcs_$(1)_$(2)_reference.log 2>&1 || \
	  { tail -20 $(handoff_work)/port_arcs_$(1)_$(2)_reference.log; exit 1; }
	@$(handoff_env) ARCS_LEVEL=$(1) ARCS_CORNER=$(2) ARCS_VIEWS=$(HANDOFF) ARCS_WORK=$(handoff_work) ARCS_SIDE=model \
	  sta -no_splash -threads 1 -exit scripts/handoff/port_arcs.tcl > $(handoff_work)/port_arcs_$(1)_$(2)_model.log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL) port_arcs|^port_arcs: over" $(handoff_work)/port_arcs_$(1)_$(2)_model.log; \
	  grep -qE "^PASS port_arcs" $(handoff_work)/port_arcs_$(1)_$(2)_model.log && [ $$$$status -eq 0 ] || \
	  { echo "FAIL handoff: $(1) $(2) Liberty view, table in $(handoff_work)/$(1)_$(2).rst"; exit 1; }
	cp $(handoff_work)/$(1)_$(2).rst $$@
endef
$(foreach level,ppi_bank ppi_top,$(foreach corner,$(handoff_corners),$(eval $(call handoff_arcs,$(level),$(corner)))))

# skew schedule against the achieved arrival, through the hierarchy
$(handoff_work)/skew_%.rst: $(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v constraints/skew_schedule.tcl \
  scripts/clock_hierarchy.tcl scripts/flat_timing.tcl flow/lib/skew_report.tcl scripts/handoff/skew_schedule.tcl
	@mkdir -p $(@D)
	@echo "handoff: skew schedule, $* corner"
	@$(handoff_env) CORNER=$* SKEW_TABLE=$@ sta -no_splash -threads 1 -exit scripts/handoff/skew_schedule.tcl \
	  > $(handoff_work)/skew_$*.log 2>&1; status=$$?; \
	  grep -E "^skew_schedule" $(handoff_work)/skew_$*.log | sed 's/^/  /'; \
	  [ $$status -eq 0 ] && [ -s $@ ] || { echo "FAIL handoff: no skew schedule table at the $* corner"; rm -f $@; exit 1; }

$(HANDOFF)/ppi_top/skew_schedule.rst: $(handoff_work)/skew_slow.rst $(handoff_work)/skew_fast.rst
	@mkdir -p $(@D)
	@{ echo "Skew schedule of ppi_top"; echo "========================"; echo; \
	  echo "Planned offsets from constraints/skew_schedule.tcl against the arrival on the signed-off layouts"; \
	  echo "($(BANK_SIGNOFF), $(TOP_SIGNOFF)), with each partition group taken over all four placements."; \
	  echo "The 150 ps limit binds at the slow corner, and the fast corner is reported."; echo; \
	  cat $^; } > $@

# spare clusters of each level, from its signed-off layout
$(HANDOFF)/ppi_bank/spare_clusters.rst: $(BANK_FINAL_DB) scripts/spare_table.tcl flow/ppi_bank/spare_plan.tcl
$(HANDOFF)/ppi_top/spare_clusters.rst: $(TOP_FINAL_DB) scripts/spare_table.tcl flow/ppi_top/spare_plan.tcl
$(HANDOFF)/ppi_bank/spare_clusters.rst $(HANDOFF)/ppi_top/spare_clusters.rst: $(HANDOFF)/%/spare_clusters.rst:
	@mkdir -p $(@D) $(handoff_work)
	@echo "handoff: $* spare clusters"
	@TABLE_LEVEL=$* TABLE_DB=$< TABLE_OUT=$@ openroad -no_splash -threads 1 -exit scripts/spare_table.tcl \
	  > $(handoff_work)/spare_table_$*.log 2>&1 || { tail -5 $(handoff_work)/spare_table_$*.log; rm -f $@; exit 1; }

# every view present and not empty, and the partition drawn in the top's GDS
handoff-check:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "FAIL handoff: $$view is missing or empty"; missing=$$((missing + 1)); }; \
	done; [ $$missing -eq 0 ] || exit 1
	@$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF)/ppi_top/ppi_top.gds $(HANDOFF)/ppi_bank/ppi_bank.gds | sed 's/^/  /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "FAIL handoff: the top's GDS does not hold the partition"; exit 1; }
	@echo "PASS handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
