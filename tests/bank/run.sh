#!/usr/bin/env bash
# Build and run the bank unit testbench for each entry count
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
build=${BANK_BUILD:-$root/build/bank}
entries=${ENTRIES:-"8 16 32"}
mkdir -p "$build"

failures=0
for count in $entries; do
  echo "bank: building COMBINE_ENTRIES=$count"
  verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module ppi_bank_unit_tb -GCOMBINE_ENTRIES="$count" \
    --Mdir "$build/obj_$count" -o ppi_bank_unit_tb \
    "$root/rtl/ppi_pkg.sv" "$root"/rtl/ppi_bank*.sv "$root/rtl/ppi_clock_gate.sv" \
    "$root/tests/bank/sg13g2_slgcp_1.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/bank/ppi_bank_unit_tb.sv" > "$build/build_$count.log" 2>&1 \
    || { tail -n 30 "$build/build_$count.log"; exit 1; }
  echo "bank: running COMBINE_ENTRIES=$count"
  "$build/obj_$count/ppi_bank_unit_tb" "$@" || failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "bank: $failures of the runs failed"
  exit 1
fi
