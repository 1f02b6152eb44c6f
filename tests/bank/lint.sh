#!/usr/bin/env bash
# Lint the bank partition with Verilator
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl=$root/rtl

echo "lint: ppi_bank"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module ppi_bank \
  "$root/tests/bank/lint.vlt" \
  "$rtl/ppi_pkg.sv" "$rtl"/ppi_bank*.sv "$rtl/ppi_clock_gate.sv" "$rtl/ppi_sync.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

echo "lint: ppi_sync"
verilator --lint-only -Wall --top-module ppi_sync "$root/tests/bank/lint.vlt" "$rtl/ppi_pkg.sv" "$rtl/ppi_sync.sv"
echo "lint: clean"
