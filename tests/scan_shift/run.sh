#!/bin/sh
# Scan shift simulation of a final netlist

# Usage: tests/scan_shift/run.sh ppi_bank|ppi_top
# The netlists come from BANK_DIR and TOP_DIR (sign-off folders, build/signoff/LEVEL by default) or from
# BANK_NETLIST and TOP_NETLIST. Output goes to SCAN_BUILD (default build/own/scan_shift/LEVEL).
set -e
cd "$(dirname "$0")/../.."
level=$1
case "$level" in
  ppi_bank) chains=2 ;;
  ppi_top) chains=12 ;;
  *) echo "usage: $0 ppi_bank|ppi_top"; exit 1 ;;
esac
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BANK_NETLIST=${BANK_NETLIST:-${BANK_DIR:-build/signoff/ppi_bank}/layout/final.v}
export TOP_NETLIST=${TOP_NETLIST:-${TOP_DIR:-build/signoff/ppi_top}/layout/final.v}
build=${SCAN_BUILD:-build/own/scan_shift/$level}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# check the inputs
netlists=$BANK_NETLIST
[ "$level" = ppi_top ] && netlists="$TOP_NETLIST $BANK_NETLIST"
for netlist in $netlists; do
  [ -r "$netlist" ] || { echo "FAIL scan_shift $level: no netlist at $netlist"; exit 1; }
  echo "scan_shift: netlist $netlist"
done

# trace the chains
echo "scan_shift: tracing $chains chains"
SCAN_LEVEL=$level SCAN_CHAINS_FILE=$build/chains.txt sta -no_splash -exit tests/scan_shift/scan_chains.tcl \
  > "$build/chains.log" 2>&1 || { grep -v "^Warning" "$build/chains.log" | tail -20; echo "FAIL scan_shift $level: chains do not trace"; exit 1; }
grep "^scan_chains:" "$build/chains.log"
found=$(wc -l < "$build/chains.txt")
[ "$found" -eq "$chains" ] || { echo "FAIL scan_shift $level: $found of $chains chains traced"; exit 1; }

# build the four-state simulation with cell models from Liberty
tests/scan_shift/kit_cells.sh "$build/kit_cells.v"
echo "scan_shift: building $level in Icarus"
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.LEVEL=\"$level\" \
  -P scan_shift_tb.CHAINS=$chains tests/scan_shift/scan_shift_tb.sv $netlists "$build/kit_cells.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL scan_shift $level: the simulation does not build"; exit 1; }

# shift every chain
echo "scan_shift: shifting"
vvp -n "$build/scan_shift.vvp" +chains="$build/chains.txt" +seed=${SCAN_SEED:-1} > "$build/shift.log" 2>&1 || true
grep -E "^scan_shift:|^SCAN" "$build/shift.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$build/shift.log" | tail -1)
lengths=$(awk '{ printf "%s%s", sep, $2; sep = "," }' "$build/chains.txt")
if [ "${verdict%%:*}" = "SCAN PASS" ]; then
  echo "PASS scan_shift $level: $chains chains of $lengths flops shift without a mismatch or an unknown"
else
  echo "FAIL scan_shift $level: ${verdict:-no verdict}, log $build/shift.log"
  exit 1
fi
