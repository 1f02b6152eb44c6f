#!/usr/bin/env bash
# Four-state reset simulation of ppi_top in Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=(rtl/ppi_pkg.sv $(ls rtl/*.sv | grep -v '/ppi_pkg.sv$'))

# compile RTL with the kit's memory and cell models
echo "reset_x: compiling ${#rtl[@]} RTL files"
iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s ppi_reset_x_tb -I rtl \
  "${rtl[@]}" ${RESET_X_EXTRA:-} tests/reset_x/ppi_reset_x_tb.sv \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v 2>&1 | grep -v "sorry: ifnone" || true
test -s "$out/reset_x.vvp"

# run and keep the log
echo "reset_x: simulating"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "reset_x: PASS" "$out/reset_x.log"
