#!/usr/bin/env bash
# Build and run the bank unit testbench for each entry count
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl=${BANK_RTL:-$root/rtl}
build=${BANK_BUILD:-$root/build/bank}
entries=${ENTRIES:-"8 10 32"}
mkdir -p "$build"

# Keep loops over the entries rolled, compile without C++ optimization and
# reuse the first build's Verilator runtime objects. The runs take a second
# or two each, so the builds set the time of the whole script.
failures=0
runtime=
for count in $entries; do
  echo "bank: building COMBINE_ENTRIES=$count"
  obj=$build/obj_$count
  verilator --main --exe --timing -j 2 -O1 --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module ppi_bank_unit_tb -GCOMBINE_ENTRIES="$count" \
    --Mdir "$obj" -o ppi_bank_unit_tb \
    "$rtl/ppi_pkg.sv" "$rtl"/ppi_bank*.sv "$rtl/ppi_clock_gate.sv" \
    "$root/tests/bank/sg13g2_slgcp_1.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/bank/ppi_bank_unit_tb.sv" > "$build/build_$count.log" 2>&1 \
    || { tail -n 30 "$build/build_$count.log"; exit 1; }
  if [ -n "$runtime" ]; then
    cp "$runtime"/verilated*.o "$runtime"/verilated*.d "$obj"/
  fi
  make -j 2 -C "$obj" -f Vppi_bank_unit_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >> "$build/build_$count.log" 2>&1 \
    || { tail -n 30 "$build/build_$count.log"; exit 1; }
  runtime=$obj
  echo "bank: running COMBINE_ENTRIES=$count"
  "$obj/ppi_bank_unit_tb" "$@" || failures=$((failures + 1))
done

# build and run the pin testbench at the partition's own entry count
echo "bank: building the pin testbench"
obj=$build/obj_pins
verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module ppi_bank_pins_tb --Mdir "$obj" -o ppi_bank_pins_tb \
  "$rtl/ppi_pkg.sv" "$rtl"/ppi_bank*.sv "$rtl/ppi_clock_gate.sv" \
  "$root/tests/bank/sg13g2_slgcp_1.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/bank/ppi_bank_pins_tb.sv" > "$build/build_pins.log" 2>&1 \
  || { tail -n 30 "$build/build_pins.log"; exit 1; }
echo "bank: running the pin testbench"
"$obj/ppi_bank_pins_tb" "$@" | tee "$build/pins.log"
grep -q '^BENCH PASS$' "$build/pins.log" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "bank: $failures of the runs failed"
  exit 1
fi
