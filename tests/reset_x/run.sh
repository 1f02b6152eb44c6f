#!/usr/bin/env bash
# Four-state reset simulation of ppi_top in Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${RESET_X_OUT:-build/reset_x}
rtl_dir=${RESET_X_RTL:-rtl}
mkdir -p "$out"
rm -f "$out/reset_x.vvp" "$out/reset_x.log"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=("$rtl_dir/ppi_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/ppi_pkg.sv$'))

# compile RTL with the kit's memory and cell models
echo "reset_x: compiling ${#rtl[@]} RTL files from $rtl_dir"
status=0
iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s ppi_reset_x_tb -I "$rtl_dir" \
  "${rtl[@]}" ${RESET_X_EXTRA:-} tests/reset_x/ppi_reset_x_tb.sv \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v > "$out/compile.log" 2>&1 || status=$?

# Icarus notes part-selects in always_comb and the kit's ifnone paths, neither of which changes the result.
grep -v -e "sorry: ifnone" -e "sorry: constant selects in always_\* processes" "$out/compile.log" || true
echo "reset_x: $(grep -c "sorry: constant selects" "$out/compile.log" || true) notices on part-selects in always_comb, see $out/compile.log"
if [ "$status" -ne 0 ] || [ ! -s "$out/reset_x.vvp" ]; then
  echo "reset_x: FAIL: iverilog stopped with status $status"
  exit 1
fi

# run and keep the log
echo "reset_x: simulating"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "reset_x: PASS" "$out/reset_x.log"
