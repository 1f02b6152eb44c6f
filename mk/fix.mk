# Release 1.3 functional ECO of the top level

FIX_NETLIST = build/ppi_top_fix/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v
FIX_SIGNOFF = build/signoff-spare-extract/ppi_top
FIX_PARASITICS = $(FIX_SIGNOFF)/parasitics
TOP_FIX_RESULTS = build/ppi_top/results/ihp-sg13g2/ppi_top/fix

# sign-off parasitics of the release 1.2 layout
section_fix_extract = finishing
flow_inputs_fix_extract = $(wildcard signoff/ppi_top_spare.toml signoff/ppi_top.limits.toml constraints/ppi_top*.sdc)
flow_run_fix_extract = signoff run signoff/ppi_top_spare.toml --only parasitics -j $(NUM_CORES) --out $(FIX_SIGNOFF) && \
  ls $(FIX_SIGNOFF)/layout/final.v $(FIX_PARASITICS)/slow_1p08V_125C.spef $(FIX_PARASITICS)/fast_1p32V_m40C.spef \
  $(FIX_PARASITICS)/typ_1p20V_25C.spef
$(eval $(call flow_stage,ppi_top,fix_extract,spare_fix))

# the ECO on the release 1.2 layout
# The patched netlist is written earlier in the same make run, so it is named outright.
section_fix = finishing
flow_inputs_fix = $(FIX_NETLIST) $(wildcard flow/ppi_top/eco_fix.tcl flow/ppi_top/eco_fix_split.tcl flow/ppi_top/eco_fix_antennas.tcl \
  flow/ppi_top/eco_fix_repair.tcl flow/ppi_top/eco_fix_finish.tcl flow/lib/eco_plan.py flow/lib/eco_antennas.tcl flow/lib/eco_procs.tcl mk/fix.mk \
  signoff/ppi_top.limits.toml)
flow_run_fix = $(MAKE) --no-print-directory ppi_top-fix-run
$(eval $(call flow_stage,ppi_top,fix,fix_extract))
ppi_top-fix: ppi_top_fix-synth

# one round of repair from the sign-off extraction of a routed database: $(1) the round, $(2) the database
# in build/ppi_top/fix_work, $(3) more settings of the round; the round writes repaired$(1).odb there
define fix_repair_round
echo "ppi_top fix: sign-off extraction of $(2)"; \
sed -e 's|^odb = .*|odb = "build/ppi_top/fix_work/$(2)"|' \
  -e 's|^gds = .*|gds = "$(TOP_SPARE_FIX_RESULTS)/6_final.gds"|' signoff/ppi_top_fix.toml > build/ppi_top/fix_work/extract$(1).toml; \
signoff run build/ppi_top/fix_work/extract$(1).toml --only parasitics -j $(NUM_CORES) --out build/ppi_top/fix_work/extract$(1) \
  > build/ppi_top/fix_extract$(1).log 2>&1 || { tail -20 build/ppi_top/fix_extract$(1).log; exit 1; }; \
grep -E "parasitics" build/ppi_top/fix_extract$(1).log; \
echo "ppi_top fix: repair round $(1)"; \
WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix FIX_WORK=$(CURDIR)/build/ppi_top/fix_work NUM_CORES=$(NUM_CORES) \
  REPAIR_ROUND=$(1) $(3) REPAIR_IN=$(CURDIR)/build/ppi_top/fix_work/$(2) REPAIR_OUT=$(CURDIR)/build/ppi_top/fix_work/repaired$(1).odb \
  REPAIR_PARASITICS=$(CURDIR)/build/ppi_top/fix_work/extract$(1)/parasitics BANK_VIEWS=$(abspath $(BANK_SPARE_VIEWS)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  openroad -no_splash -exit flow/ppi_top/eco_fix_repair.tcl > build/ppi_top/fix_repair$(1).log 2>&1 \
  || { tail -40 build/ppi_top/fix_repair$(1).log; exit 1; }; \
grep -E "^eco: (worst|repair round|upsized|buffered|wrote)" build/ppi_top/fix_repair$(1).log
endef

# make ppi_top-fix-run edits and routes the release 1.2 layout, splits copied drivers over the fanout limit,
# adds antenna diodes, then twice extracts the result with the sign-off command and repairs timing and
# electrical limits from that extraction (with diodes on the nets that the repair routed again), and fills
# and renames, each step in a session of its own; then it writes the final report and GDS of the flow
# variant fix.
# ppi_top-fix-edit runs the edit, the split and the first antenna rounds, ppi_top-fix-repair the two repair
# rounds from build/ppi_top/fix_work/antennas.odb and then ppi_top-fix-finish, which runs a third round that
# mends only slew and capacitance limits, fill and names, and the final report. So a failed step can be run
# again without the ones before it.
.PHONY: ppi_top-fix-run ppi_top-fix-edit ppi_top-fix-repair
ppi_top-fix-run:
	@$(MAKE) --no-print-directory ppi_top-fix-edit
	@$(MAKE) --no-print-directory ppi_top-fix-repair

ppi_top-fix-edit:
	@test -f $(FIX_PARASITICS)/slow_1p08V_125C.spef || { echo "ppi_top fix: no parasitics in $(FIX_PARASITICS)"; exit 1; }
	@test -f $(TOP_SPARE_FIX_RESULTS)/6_final.odb || { echo "ppi_top fix: no release 1.2 layout in $(TOP_SPARE_FIX_RESULTS)"; exit 1; }
	@test -f $(FIX_NETLIST) || { echo "ppi_top fix: no patched netlist $(FIX_NETLIST)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,build/ppi_top/$(dir)/ihp-sg13g2/ppi_top/fix)
	@echo "ppi_top fix: editing variant spare_fix into variant fix"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix FIX_BASE=$(abspath $(TOP_SPARE_FIX_RESULTS)) \
	  FIX_NETLIST=$(abspath $(FIX_NETLIST)) FIX_WORK=$(CURDIR)/build/ppi_top/fix_work PYTHON=$(PYTHON) \
	  ECO_PARASITICS=$(abspath $(FIX_PARASITICS)) BANK_VIEWS=$(abspath $(BANK_SPARE_VIEWS)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  openroad -no_splash -exit flow/ppi_top/eco_fix.tcl > build/ppi_top/fix_edit.log 2>&1 \
	  || { tail -40 build/ppi_top/fix_edit.log; exit 1; }
	@grep -E "^eco(:| plan: [0-9]| plan: attempt| check: (PASS|[0-9]))" build/ppi_top/fix_edit.log | grep -v -E "^eco: (removed|renamed) "
	@echo "ppi_top fix: fanout"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix FIX_WORK=$(CURDIR)/build/ppi_top/fix_work NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -exit flow/ppi_top/eco_fix_split.tcl > build/ppi_top/fix_split.log 2>&1 \
	  || { tail -40 build/ppi_top/fix_split.log; exit 1; }
	@grep -E "^eco: (split|wrote|[0-9])" build/ppi_top/fix_split.log
	@echo "ppi_top fix: antennas"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix FIX_WORK=$(CURDIR)/build/ppi_top/fix_work NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -exit flow/ppi_top/eco_fix_antennas.tcl > build/ppi_top/fix_antennas.log 2>&1 \
	  || { tail -40 build/ppi_top/fix_antennas.log; exit 1; }
	@grep -E "^eco: (antenna|wrote|[0-9])" build/ppi_top/fix_antennas.log

ppi_top-fix-repair:
	@test -f build/ppi_top/fix_work/antennas.odb || { echo "ppi_top fix: no routed edit build/ppi_top/fix_work/antennas.odb"; exit 1; }
	@$(call fix_repair_round,1,antennas.odb)
	@$(call fix_repair_round,2,repaired1.odb)
	@$(MAKE) --no-print-directory ppi_top-fix-finish

# the last round mends only slew and capacitance limits, then fill, names and the final report
.PHONY: ppi_top-fix-finish
ppi_top-fix-finish:
	@test -f build/ppi_top/fix_work/repaired2.odb || { echo "ppi_top fix: no second repair round build/ppi_top/fix_work/repaired2.odb"; exit 1; }
	@$(call fix_repair_round,3,repaired2.odb,REPAIR_LIMITS_ONLY=1)
	@echo "ppi_top fix: fill and names"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix FIX_BASE=$(abspath $(TOP_SPARE_FIX_RESULTS)) \
	  FIX_WORK=$(CURDIR)/build/ppi_top/fix_work FIX_NETLIST=$(abspath $(FIX_NETLIST)) PYTHON=$(PYTHON) \
	  BANK_VIEWS=$(abspath $(BANK_SPARE_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -exit flow/ppi_top/eco_fix_finish.tcl > build/ppi_top/fix_finish.log 2>&1 \
	  || { tail -40 build/ppi_top/fix_finish.log; exit 1; }
	@grep -E "^(eco: (wrote|[0-9])|eco check: (PASS|[0-9]))" build/ppi_top/fix_finish.log
	@echo "ppi_top fix: final report and GDS"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/ppi_top/config.mk WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=fix \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
	  BANK_VIEWS=$(BANK_SPARE_VIEWS) BANK_GDS=$(CURDIR)/$(BANK_SPARE_GDS) do-6_report do-gds \
	  > build/ppi_top/fix_final.log 2>&1 || { tail -40 build/ppi_top/fix_final.log; exit 1; }
	@ls $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.gds

# the [frozen] exceptions and ECO-size goals of signoff/ppi_top_fix.toml, from the stage's logs
# make fix-frozen writes them; make signoff checks that the committed configuration agrees.
.PHONY: fix-frozen fix-frozen-check
fix-frozen fix-frozen-check:
	$(PYTHON) flow/lib/fix_frozen.py build/ppi_top/fix_edit.log build/ppi_top/fix_split.log build/ppi_top/fix_repair1.log \
	  build/ppi_top/fix_repair2.log build/ppi_top/fix_repair3.log build/ppi_top/fix_finish.log \
	  signoff/ppi_top_fix.toml \
	  $(if $(filter fix-frozen-check,$@),--check)
