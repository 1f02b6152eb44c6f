# Leuser-PPI build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := ppi_bank ppi_top
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include mk/flow.mk
include mk/model.mk
include mk/eco.mk
include mk/eco_top.mk
include mk/eco_decay.mk
include mk/spare.mk
include mk/spare_fix.mk
include mk/fix.mk
include mk/own.mk
include mk/spare_check.mk

.PHONY: help ci cases lock function unit reset-x early signoff clean-signoff

help:
	@echo "make ci        what CI runs: lock, design, bench (and mutants), flow to global placement, early sign-off"
	@echo "make cases     regenerate tests/cases from the reference model and check the sine/cosine bound"
	@echo "make model     protocol models of the combining buffer (rumur, not in CI)"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command and the project's own scripts"

# reference model and its cases; the committed cases must equal the generated ones
cases:
	$(PYTHON) model/check_recursion.py
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# locked limits and the function checks of each level
lock:
	signoff lock

# The top's bench covers the partitions where they stand, so mutants and coverage are drawn there over all
# RTL, partition included. The top runs on the RTL of release 1.3, the patched copy in build/fix/rtl.
function: fix-rtl
	signoff run signoff/ppi_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-ci/ppi_bank
	signoff run signoff/ppi_top_fix.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci/ppi_top_fix

# unit benches of the partition, the conversion path and the I/O units on the release 1.3 RTL, the check that
# no reset clears the held data of a qualified crossing, the write-back assertion against a partition that
# delays its write-backs, the decay testbench, the formal comparison of the gated decay timer with a
# free-running copy, the strict antenna script on known reports, and the ECO plan and check on small netlists
unit: eco-rtl fix-rtl
	tests/bank/run.sh
	tests/bank/write_back_mutant.sh
	tests/bank/decay_run.sh
	tests/conversion/run.sh
	tests/io/run.sh
	tests/io/crossing_reset.py
	tests/decay/run.sh
	tests/decay/formal/run.sh
	tests/decay/formal/run.sh mutant
	tests/antenna/run.sh
	tests/eco_plan/run.sh

# four-state reset simulation in Icarus
reset-x: fix-rtl
	RESET_X_RTL=build/fix/rtl tests/reset_x/run.sh

# The sign-off checks run in one lane and the unit benches with the partition's placement in the other,
# with 7 sign-off threads and 4 flow threads, so that the two lanes fit the machine's 15 cores.
ci: eco-rtl fix-rtl
	NUM_CORES=4 SIGNOFF_CORES=7 scripts/run_lanes.sh "cases function" "unit reset-x ci-flow"

# every level to GDS, the sign-off command at each level, then the project's own scripts
# Release 1.3 is signed off: the functional ECO of the top on the release 1.2 layout, with the partition as
# release 1.2 left it. The partition is built to its release 1.0 views first. The top's flow through the
# release 1.1 decay ECO then runs beside the partition's spare ECO, its views and its sign-off, which the top's
# check of levels reads. The top's spare ECO and the release 1.3 ECO follow, then the top's sign-off and the
# own scripts. Every branch runs to its end even when another fails, and the target fails if any of them
# does. signoff-1.2, signoff-1.1 and signoff-1.0 repeat the earlier releases' sign-offs.
TOP_FLOW_CORES ?= 8
BANK_BRANCH_CORES ?= 6
RELEASE_10_OWN = BANK_SIGNOFF=build/signoff/ppi_bank BANK_FINAL_DB=build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.odb \
  CHECK_SPARES= TOP_SIGNOFF=build/signoff/ppi_top TOP_FINAL_DB=build/ppi_top/results/ihp-sg13g2/ppi_top/closure/6_final.odb \
  OWN_GDS=build/ppi_top/results/ihp-sg13g2/ppi_top/closure/6_final.gds RESET_X_RTL=rtl POWER_RTL=rtl \
  POWER_DESIGN=designs/ppi_top.json
RELEASE_12_OWN = TOP_SIGNOFF=build/signoff/ppi_top_spare \
  TOP_FINAL_DB=build/ppi_top/results/ihp-sg13g2/ppi_top/spare_fix/6_final.odb \
  OWN_GDS=build/ppi_top/results/ihp-sg13g2/ppi_top/spare_fix/6_final.gds RESET_X_RTL=build/eco/rtl \
  POWER_RTL=build/eco/rtl POWER_DESIGN=designs/ppi_top_eco.json
RELEASE_11_OWN = BANK_SIGNOFF=build/signoff/ppi_bank TOP_SIGNOFF=build/signoff/ppi_top_eco \
  BANK_FINAL_DB=build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.odb \
  TOP_FINAL_DB=build/ppi_top/results/ihp-sg13g2/ppi_top/decay/6_final.odb \
  OWN_GDS=build/ppi_top/results/ihp-sg13g2/ppi_top/decay/6_final.gds CHECK_SPARES=

signoff: ppi_bank-abstract
	@mkdir -p build/signoff-logs; failed=0; \
	{ $(MAKE) --no-print-directory ppi_top-decay NUM_CORES=$(TOP_FLOW_CORES) > build/signoff-logs/top_flow.log 2>&1; \
	  echo $$? > build/signoff-logs/top_flow.status; } & \
	$(MAKE) --no-print-directory ppi_bank-spare_views NUM_CORES=$(BANK_BRANCH_CORES) \
	  && signoff run signoff/ppi_bank_spare.toml -j $(BANK_BRANCH_CORES) || failed=1; \
	wait; cat build/signoff-logs/top_flow.log; \
	if [ "$$(cat build/signoff-logs/top_flow.status)" != 0 ]; then echo "signoff: the top's flow failed"; exit 1; fi; \
	$(MAKE) --no-print-directory ppi_top-fix || exit 1; \
	$(MAKE) --no-print-directory fix-frozen-check || failed=1; \
	signoff run signoff/ppi_top_fix.toml -j $(SIGNOFF_CORES) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

.PHONY: signoff-1.2
signoff-1.2: ppi_bank-spare_views ppi_top-spare_fix
	@failed=0; \
	signoff run signoff/ppi_bank_spare.toml -j $(SIGNOFF_CORES) || failed=1; \
	signoff run signoff/ppi_top_spare.toml -j $(SIGNOFF_CORES) || failed=1; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_12_OWN) || failed=1; \
	exit $$failed


.PHONY: signoff-1.1
signoff-1.1: ppi_bank-abstract ppi_top-decay
	@failed=0; \
	signoff run signoff/ppi_bank.toml -j $(SIGNOFF_CORES) || failed=1; \
	signoff run signoff/ppi_top_eco.toml -j $(SIGNOFF_CORES) || failed=1; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_11_OWN) || failed=1; \
	exit $$failed

.PHONY: signoff-1.0
signoff-1.0: ppi_bank-abstract ppi_top-closure
	@failed=0; \
	signoff run signoff/ppi_bank.toml -j $(SIGNOFF_CORES) || failed=1; \
	signoff run signoff/ppi_top.toml -j $(SIGNOFF_CORES) || failed=1; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_10_OWN) || failed=1; \
	exit $$failed

clean-signoff:
	rm -rf build/signoff build/signoff-ci

# hand-off views for chip integration
include mk/handoff.mk
