#!/usr/bin/env bash
# Lint the I/O units and the top level with Verilator
set -u
cd "$(dirname "$0")/../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
common=(tests/io/lint.vlt rtl/ppi_pkg.sv tests/io/kit_cells.v
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
modules=(${@:-ppi_clock_mux ppi_reset_sync ppi_spoke_ram ppi_video_rx ppi_ring_node ppi_regs
         ppi_readout_fifo ppi_readout_stream ppi_readout_fetch ppi_readout ppi_top})

failed=0
for module in "${modules[@]}"; do
  # lint each module with its own file first so that -y finds the rest
  if verilator --lint-only -Wall -DFUNCTIONAL "${common[@]}" -y rtl "rtl/$module.sv" --top-module "$module" \
       > "build/io/lint_$module.log" 2>&1; then
    echo "lint $module: clean"
  else
    echo "lint $module: FAILED"
    head -40 "build/io/lint_$module.log"
    failed=$((failed + 1))
  fi
done
echo "lint: $((${#modules[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
