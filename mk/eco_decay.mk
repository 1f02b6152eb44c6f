# Decay timer ECO of the top level

ECO_PATCHES ?= eco
DECAY_WORK_HOME = build/ppi_top_eco
DECAY_NETLIST = $(DECAY_WORK_HOME)/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v
DECAY_CONE = $(DECAY_WORK_HOME)/decay_cone.tcl
DECAY_SIGNOFF = build/signoff-closure/ppi_top
DECAY_PARASITICS = $(DECAY_SIGNOFF)/parasitics
DECAY_BASE = build/ppi_top/results/ihp-sg13g2/ppi_top/closure
# the enables of the conversion gate and of the timer's three gates
DECAY_ENDPOINT = u_convert_gate/u_cell/GATE u_sweep_ctrl/u_prescale_low_gate/u_cell/GATE \
  u_sweep_ctrl/u_prescale_high_gate/u_cell/GATE u_sweep_ctrl/u_timer_gate/u_cell/GATE

# patched copy of the RTL
# make LEVEL-rtl copies rtl/ into build/LEVEL/rtl and applies the patches of each folder in its list, in
# order. The key hashes every file of rtl/ and of those folders by content. The copy is patched aside and
# moved in only when every patch applies, so a failed patch leaves no half-patched tree behind a valid key.
ECO_RTL = build/eco/rtl
FIX_RTL = build/fix/rtl
patch_dirs_eco = $(ECO_PATCHES)
patch_dirs_fix = $(ECO_PATCHES) fixes

.PHONY: eco-rtl fix-rtl
eco-rtl fix-rtl: %-rtl:
	@mkdir -p build/$*/keys
	@key=$$( { find rtl $(patch_dirs_$*) -type f 2>/dev/null | LC_ALL=C sort | xargs -r sha256sum; } | sha256sum | cut -c1-16 ); \
	if [ -d build/$*/rtl ] && [ -f build/$*/keys/rtl ] && [ "$$(cat build/$*/keys/rtl)" = "$$key" ]; then \
	  echo "$*-rtl: unchanged ($$key)"; \
	else \
	  echo "$*-rtl: patching ($$key)"; \
	  rm -f build/$*/keys/rtl; \
	  rm -rf build/$*/patching; \
	  mkdir -p build/$*/patching; \
	  cp -r rtl build/$*/patching/rtl; \
	  for folder in $(patch_dirs_$*); do \
	    patches=$$(find $$folder -maxdepth 1 -name '*.patch' 2>/dev/null | LC_ALL=C sort); \
	    [ -n "$$patches" ] || echo "$*-rtl: no patch in $$folder"; \
	    for patch in $$patches; do \
	      echo "$*-rtl: applying $$patch"; \
	      patch -d build/$*/patching -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$$(readlink -f $$patch)" \
	        || { echo "$*-rtl: FAIL, $$patch does not apply"; exit 1; }; \
	    done; \
	  done; \
	  if find build/$*/patching -name '*.rej' | grep -q .; then echo "$*-rtl: FAIL, rejected hunks"; exit 1; fi; \
	  rm -rf build/$*/rtl; \
	  mv build/$*/patching/rtl build/$*/rtl; \
	  rm -rf build/$*/patching; \
	  echo $$key > build/$*/keys/rtl; \
	fi

# synthesis of the patched RTL
# The top's own settings, with a patched copy as RTL_DIR and a work folder of its own (build/ppi_top_eco for
# the decay ECO, build/ppi_top_fix for release 1.3), so that the 1.0 build is never written. The key follows
# the flow's synthesis stage: the patched sources, the constraints, the black-box script and the common and
# synthesis sections of the top's config.mk.
patched_synth_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ppi_top/config.mk WORK_HOME=$(CURDIR)/build/ppi_top_$(1) RTL_DIR=build/$(1)/rtl \
  BANK_VIEWS=$(BANK_VIEWS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: ppi_top_eco-synth ppi_top_fix-synth
ppi_top_eco-synth ppi_top_fix-synth: ppi_top_%-synth: %-rtl
	@mkdir -p build/ppi_top_$*/keys
	@key=$$( { cat build/$*/keys/rtl; echo "RTL_DIR=build/$*/rtl"; \
	    awk 'BEGIN { cur = "common" } \
	      /^# (synthesis|floorplan|placement|clock tree|routing|finishing)$$/ { cur = substr($$0, 3); next } \
	      cur == "common" || cur == "synthesis"' flow/ppi_top/config.mk; \
	    sha256sum build/$*/rtl/*.sv constraints/ppi_top*.sdc flow/lib/blackbox_params.tcl /dev/null; } | sha256sum | cut -c1-16 ); \
	netlist=build/ppi_top_$*/results/ihp-sg13g2/ppi_top/base/1_2_yosys.v; \
	if [ -f build/ppi_top_$*/keys/synth ] && [ "$$(cat build/ppi_top_$*/keys/synth)" = "$$key" ] && [ -f $$netlist ]; then \
	  echo "ppi_top_$* synth: unchanged ($$key)"; \
	else \
	  echo "ppi_top_$* synth: running ($$key)"; \
	  rm -f build/ppi_top_$*/keys/synth; \
	  { $(call patched_synth_orfs,$*) $(orfs_synth); } > build/ppi_top_$*/synth.log 2>&1 || { tail -40 build/ppi_top_$*/synth.log; exit 1; }; \
	  ls $$netlist; \
	  echo $$key > build/ppi_top_$*/keys/synth; \
	fi

# sign-off parasitics of the 1.0 closure layout
section_decay_extract = finishing
flow_inputs_decay_extract = $(wildcard signoff/ppi_top.toml signoff/ppi_top.limits.toml constraints/ppi_top*.sdc)
flow_run_decay_extract = signoff run signoff/ppi_top.toml --only parasitics -j $(NUM_CORES) --out $(DECAY_SIGNOFF) && \
  ls $(DECAY_SIGNOFF)/layout/final.v $(DECAY_PARASITICS)/slow_1p08V_125C.spef $(DECAY_PARASITICS)/fast_1p32V_m40C.spef \
  $(DECAY_PARASITICS)/typ_1p20V_25C.spef
$(eval $(call flow_stage,ppi_top,decay_extract,closure))

# the ECO on the closure layout
# The patched netlist is written earlier in the same make run, so it is named outright.
section_decay = finishing
flow_inputs_decay = $(DECAY_NETLIST) $(wildcard flow/ppi_top/eco_decay.tcl flow/lib/eco_cone.tcl flow/lib/eco_procs.tcl \
  flow/lib/clock_procs.tcl flow/lib/clock_pad.tcl constraints/skew_schedule.tcl mk/eco_decay.mk)
flow_run_decay = $(MAKE) --no-print-directory ppi_top-decay-run
$(eval $(call flow_stage,ppi_top,decay,decay_extract))
ppi_top-decay: ppi_top_eco-synth

decay_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ppi_top/config.mk WORK_HOME=$(CURDIR)/build/ppi_top \
  FLOW_VARIANT=decay NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

# make ppi_top-decay-run copies the new enable cones into the closure layout, moves the timer below its three
# gates on the free root clock, and writes the final report and the GDS of the flow variant decay.
.PHONY: ppi_top-decay-run
ppi_top-decay-run:
	@test -f $(DECAY_PARASITICS)/slow_1p08V_125C.spef || { echo "ppi_top decay: no parasitics in $(DECAY_PARASITICS)"; exit 1; }
	@test -f $(DECAY_BASE)/6_final.odb || { echo "ppi_top decay: no closure layout in $(DECAY_BASE)"; exit 1; }
	@test -f $(DECAY_NETLIST) || { echo "ppi_top decay: no patched netlist $(DECAY_NETLIST)"; exit 1; }
	@mkdir -p $(foreach dir,results logs reports objects,build/ppi_top/$(dir)/ihp-sg13g2/ppi_top/decay)
	@echo "ppi_top decay: cones of $(DECAY_ENDPOINT) in $(DECAY_NETLIST)"
	@CONE_NETLIST=$(DECAY_NETLIST) CONE_ENDPOINT="$(DECAY_ENDPOINT)" CONE_FILE=$(DECAY_CONE) CONE_DB=$(DECAY_BASE)/6_final.odb \
	  BANK_VIEWS=$(abspath $(BANK_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -exit flow/lib/eco_cone.tcl > build/ppi_top/decay_cone.log 2>&1 \
	  || { tail -40 build/ppi_top/decay_cone.log; exit 1; }
	@grep "^cone:" build/ppi_top/decay_cone.log
	@echo "ppi_top decay: editing variant closure into variant decay"
	@WORK_HOME=$(CURDIR)/build/ppi_top FLOW_VARIANT=decay ECO_PARASITICS=$(abspath $(DECAY_PARASITICS)) \
	  DECAY_CONE=$(abspath $(DECAY_CONE)) BANK_VIEWS=$(abspath $(BANK_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  openroad -no_splash -exit flow/ppi_top/eco_decay.tcl > build/ppi_top/decay_edit.log 2>&1 \
	  || { tail -40 build/ppi_top/decay_edit.log; exit 1; }
	@grep "^eco:" build/ppi_top/decay_edit.log
	@echo "ppi_top decay: final report and GDS"
	@$(decay_orfs) do-6_report do-gds > build/ppi_top/decay_final.log 2>&1 \
	  || { tail -40 build/ppi_top/decay_final.log; exit 1; }
	@ls build/ppi_top/results/ihp-sg13g2/ppi_top/decay/6_final.odb build/ppi_top/results/ihp-sg13g2/ppi_top/decay/6_final.gds
