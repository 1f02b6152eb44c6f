#!/usr/bin/env bash
# Build and run the bank decay sweep testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl=${BANK_RTL:-$root/rtl}
build=${BANK_BUILD:-$root/build/decay-bench/bank}
obj=$build/obj_decay
mkdir -p "$build"

# build the decay testbench at the partition's own entry count
echo "bank decay: building the decay testbench from $rtl"
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module ppi_bank_decay_tb --Mdir "$obj" -o ppi_bank_decay_tb \
  "$rtl/ppi_pkg.sv" "$rtl"/ppi_bank*.sv "$rtl/ppi_clock_gate.sv" \
  "$root/tests/bank/sg13g2_slgcp_1.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/bank/ppi_bank_decay_tb.sv" > "$build/build_decay.log" 2>&1 \
  || { tail -n 30 "$build/build_decay.log"; echo "FAIL bank decay: build failed"; exit 1; }

# run it and judge its last line
echo "bank decay: running the decay testbench"
"$obj/ppi_bank_decay_tb" "$@" > "$build/decay.log" 2>&1 || true
grep -v '^- ' "$build/decay.log"
if [ "$(grep -v '^- ' "$build/decay.log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL bank decay: see $build/decay.log"
  exit 1
fi
echo "PASS bank decay"
