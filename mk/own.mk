# Project's own sign-off scripts

# Every script reads the levels' sign-off folders. BANK_NETLIST, TOP_NETLIST, BANK_SPEF and TOP_SPEF on the
# command line name other views, for example the flow's results before a sign-off run exists.
# Both levels are judged as release 1.3 left them: the partition's spare ECO and the top's functional ECO,
# with their sign-off folders and the RTL of build/fix/rtl. make signoff-1.2, signoff-1.1 and signoff-1.0 name
# the earlier releases' instead.
BANK_SIGNOFF ?= build/signoff/ppi_bank_spare
TOP_SIGNOFF ?= build/signoff/ppi_top_fix
OWN_BUILD ?= build/own
OWN_THREADS ?= 4
# scripts run side by side, each session with OWN_THREADS threads
OWN_JOBS ?= 3
own_views = BANK_DIR=$(BANK_SIGNOFF) TOP_DIR=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME)
own_sta = sta -no_splash -threads $(OWN_THREADS) -exit

OWN_CHECKS = own-flat-timing own-clock own-hold-buffers own-idle-power own-scan-shift own-tm2-spacing own-antenna own-floorplan \
  own-reset-x

.PHONY: own-checks $(OWN_CHECKS)

# flat timing, both modes at both corners
own-flat-timing:
	@mkdir -p $(OWN_BUILD)/flat_timing
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  log=$(OWN_BUILD)/flat_timing/$$mode-$$corner.log; \
	  echo "own-flat-timing: $$mode mode, $$corner corner, log $$log"; \
	  $(own_views) MODE=$$mode CORNER=$$corner $(own_sta) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL) |^flat_timing: (setup|hold) " $$log | sed 's/^/  /'; \
	  grep -qE "^(PASS|FAIL) flat_timing" $$log || { echo "  no verdict"; failed=1; }; \
	done; done; \
	worst=$$(cat $(OWN_BUILD)/flat_timing/*-*.log | awk '/^(PASS|FAIL) flat_timing .* setup WNS/ { \
	  setup = $$7; hold = $$14; if (n == 0 || setup < s) s = setup; if (n == 0 || hold < h) h = hold; n++ } \
	  END { if (n) printf "setup WNS %s ns, hold WNS %s ns over %d sessions", s, h, n; else printf "no session timed" }'); \
	if [ $$failed -eq 0 ]; then echo "PASS own-flat-timing: $$worst"; else echo "FAIL own-flat-timing: $$worst"; exit 1; fi

# clock insertion and the skew schedule through the hierarchy, judged at the slow corner
own-clock:
	@mkdir -p $(OWN_BUILD)/clock
	@failed=0; for corner in slow fast; do \
	  log=$(OWN_BUILD)/clock/$$corner.log; \
	  echo "own-clock: $$corner corner, log $$log"; \
	  $(own_views) CORNER=$$corner $(own_sta) scripts/clock_hierarchy.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|INFO) " $$log | sed 's/^/  /'; \
	  grep -qE "^(PASS|FAIL) clock_hierarchy" $$log || { echo "  no verdict"; failed=1; }; \
	done; \
	figure=$$(sed -n 's/^\(PASS\|FAIL\) clock_hierarchy slow: //p' $(OWN_BUILD)/clock/slow.log); \
	if [ $$failed -eq 0 ]; then echo "PASS own-clock: $$figure"; else echo "FAIL own-clock: $${figure:-no figure}"; exit 1; fi

# hold buffer share of the cell area
own-hold-buffers:
	@mkdir -p $(OWN_BUILD)
	@log=$(OWN_BUILD)/hold_buffers.log; echo "own-hold-buffers: log $$log"; \
	$(own_views) $(own_sta) scripts/hold_buffers.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) hold_buffers |^hold_buffers: " $$log | sed 's/^/  /'; \
	figure=$$(sed -n 's/^\(PASS\|FAIL\) hold_buffers: //p' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ -n "$$figure" ]; then echo "PASS own-hold-buffers: $$figure"; \
	else echo "FAIL own-hold-buffers: $${figure:-no figure}"; exit 1; fi

# standby over full load, standard cells only
# Standby is judged with decay on (run standby_decay) and reported with decay off (run standby). POWER_RTL and
# POWER_DESIGN name the RTL in which the windows are found, rtl and designs/ppi_top.json for release 1.0.
POWER_RTL ?= build/fix/rtl
POWER_DESIGN ?= designs/ppi_top_fix.json
own-idle-power:
	@mkdir -p $(OWN_BUILD)/power
	@$(own_views) POWER_BUILD=$(OWN_BUILD)/power POWER_RTL=$(POWER_RTL) POWER_DESIGN=$(POWER_DESIGN) \
	  THREADS=$(OWN_THREADS) tests/power/run.sh workload standby standby_decay \
	  || { echo "FAIL own-idle-power: no activity"; exit 1; }
	@log=$(OWN_BUILD)/power/idle_power.log; echo "own-idle-power: log $$log"; \
	$(own_views) POWER_BUILD=$(OWN_BUILD)/power $(own_sta) scripts/idle_power.tcl > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^idle_power " $$log | sed 's/^/  /'; \
	figure=$$(sed -n 's/^\(PASS\|FAIL\) idle_power: //p' $$log); \
	if [ $$status -eq 0 ] && [ -n "$$figure" ]; then echo "PASS own-idle-power: $$figure"; \
	else echo "FAIL own-idle-power: $${figure:-no figure}"; exit 1; fi

# scan shift through every chain, the partition alone and then the top
own-scan-shift:
	@mkdir -p $(OWN_BUILD)
	@failed=0; for level in ppi_bank ppi_top; do \
	  log=$(OWN_BUILD)/scan_shift_$$level.log; echo "own-scan-shift: $$level, log $$log"; \
	  $(own_views) SCAN_BUILD=$(OWN_BUILD)/scan_shift/$$level tests/scan_shift/run.sh $$level > $$log 2>&1 || failed=1; \
	  grep -E "^(scan_chains|scan_shift: chain|SCAN|PASS|FAIL)" $$log | sed 's/^/  /'; \
	done; \
	figure=$$(sed -n 's/^\(PASS\|FAIL\) scan_shift \(ppi_[a-z]*\): \([0-9]* chains\).*/\2 \3/p' \
	  $(OWN_BUILD)/scan_shift_ppi_bank.log $(OWN_BUILD)/scan_shift_ppi_top.log | paste -sd, - | sed 's/,/, /g'); \
	if [ $$failed -eq 0 ]; then echo "PASS own-scan-shift: $$figure shift cleanly"; \
	else echo "FAIL own-scan-shift: $${figure:-no chain} judged, see the logs"; exit 1; fi

# TopMetal2 spacing of the top's GDS
# The partitions draw nothing on TopMetal2, and the top's GDS holds their layouts too.
OWN_GDS ?= build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.gds
own-tm2-spacing:
	@mkdir -p $(OWN_BUILD)
	@failed=0; for gds in $(OWN_GDS); do \
	  echo "own-tm2-spacing: $$gds"; \
	  $(or $(PYTHON_EXE),python3) scripts/check_tm2_spacing.py $$gds 2>&1 | sed 's/^/  /'; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS own-tm2-spacing: no violation in $(words $(OWN_GDS)) layouts"; \
	else echo "FAIL own-tm2-spacing: see the lines above"; exit 1; fi

# strict antenna deck on the top's GDS
own-antenna:
	@mkdir -p $(OWN_BUILD)
	@log=$(OWN_BUILD)/antenna.log; echo "own-antenna: $(firstword $(OWN_GDS)), log $$log"; \
	$(PYTHON) scripts/strict_antenna.py $(firstword $(OWN_GDS)) --top ppi_top --work $(OWN_BUILD)/antenna \
	  --threads $(OWN_THREADS) > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^strict_antenna: " $$log | sed 's/^/  /'; \
	figure=$$(sed -n 's/^\(PASS\|FAIL\) strict_antenna: //p' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ -n "$$figure" ]; then echo "PASS own-antenna: $$figure"; \
	else echo "FAIL own-antenna: $${figure:-no verdict}"; exit 1; fi

# utilization, channels, keep-outs, pins, grid and scan chains of each level's final layout
BANK_FINAL_DB ?= build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.odb
TOP_FINAL_DB ?= build/ppi_top/results/ihp-sg13g2/ppi_top/fix/6_final.odb
# CHECK_SPARES=1 holds the layouts to their spare plans, and left empty it fails on any spare cell.
CHECK_SPARES ?= 1
own-floorplan:
	@mkdir -p $(OWN_BUILD)
	@failed=0; figure=""; for level in ppi_bank ppi_top; do \
	  db=$(BANK_FINAL_DB); [ $$level = ppi_top ] && db=$(TOP_FINAL_DB); \
	  log=$(OWN_BUILD)/floorplan_$$level.log; echo "own-floorplan: $$level, $$db, log $$log"; \
	  CHECK_SPARES=$(CHECK_SPARES) CHECK_LEVEL=$$level CHECK_DB=$$db openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $$log 2>&1 || failed=1; \
	  grep -E "^FAIL|utilization|channel .* um|check_floorplan: [0-9]+ checks" $$log | sed 's/^/  /'; \
	  count=$$(sed -n 's/^check_floorplan: \([0-9]* checks, [0-9]* failed\)$$/\1/p' $$log); \
	  [ -n "$$count" ] || { echo "  no verdict"; failed=1; }; \
	  figure="$$figure$${figure:+, }$$level $${count:-no verdict}"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS own-floorplan: $$figure"; else echo "FAIL own-floorplan: $$figure"; exit 1; fi

# four-state reset simulation of the RTL in Icarus
RESET_X_RTL ?= build/fix/rtl
own-reset-x:
	@mkdir -p $(OWN_BUILD)
	@log=$(OWN_BUILD)/reset_x.log; echo "own-reset-x: log $$log"; \
	RESET_X_OUT=$(OWN_BUILD)/reset_x RESET_X_RTL=$(RESET_X_RTL) tests/reset_x/run.sh > $$log 2>&1; status=$$?; \
	grep -E "^reset_x: (PASS|FAIL)" $$log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q "^reset_x: PASS" $$log; then echo "PASS own-reset-x: $$(sed -n 's/^reset_x: PASS:* *//p' $$log | tail -1)"; \
	else echo "FAIL own-reset-x: see $$log"; exit 1; fi

# all of them, each to its verdict
own-checks:
	@mkdir -p $(OWN_BUILD)
	@printf '%s\n' $(OWN_CHECKS) | xargs -P $(OWN_JOBS) -I CHECK sh -c \
	  '$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK > $(OWN_BUILD)/CHECK.out 2>&1; echo "done CHECK"'
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; cat $(OWN_BUILD)/$$check.out; \
	  grep -qE "^PASS $$check:" $(OWN_BUILD)/$$check.out || failed=$$((failed + 1)); \
	done; \
	echo "== summary"; for check in $(OWN_CHECKS); do grep -E "^(PASS|FAIL) $$check:" $(OWN_BUILD)/$$check.out | tail -1; done; \
	if [ $$failed -eq 0 ]; then echo "PASS own-checks: all $(words $(OWN_CHECKS)) scripts pass"; \
	else echo "FAIL own-checks: $$failed of $(words $(OWN_CHECKS)) scripts fail"; exit 1; fi
