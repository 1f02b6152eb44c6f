#!/bin/sh
# Activity of the final netlists under the top-level testbench

# Usage: tests/power/run.sh workload|standby ...
# The netlists come from BANK_DIR and TOP_DIR (sign-off folders, build/signoff/LEVEL by default) or from
# BANK_NETLIST and TOP_NETLIST. Output goes to POWER_BUILD (default build/own/power): RUN.WINDOW.vcd.gz and
# RUN.WINDOW.window for the windows active and blank of each run.
set -e
cd "$(dirname "$0")/../.."
[ $# -gt 0 ] || { echo "usage: $0 workload|standby ..."; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
bank_netlist=${BANK_NETLIST:-${BANK_DIR:-build/signoff/ppi_bank}/layout/final.v}
top_netlist=${TOP_NETLIST:-${TOP_DIR:-build/signoff/ppi_top}/layout/final.v}
build=${POWER_BUILD:-build/own/power}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $threads"
mkdir -p "$build"

# check the inputs
for netlist in "$top_netlist" "$bank_netlist"; do
  [ -r "$netlist" ] || { echo "FAIL power: no netlist at $netlist"; exit 1; }
  echo "power: netlist $netlist"
done
rtl=$(jq -r '.files[]' designs/ppi_top.json | tr '\n' ' ')
bench=$(jq -r '.bench.files[]' designs/ppi_top.json | tr '\n' ' ')

# tell whether a simulation is older than any of its sources
stale() {
  target=$1
  shift
  [ -x "$target" ] || return 0
  for source in "$@"; do
    [ "$source" -nt "$target" ] && return 0
  done
  return 1
}

# The bench writes no file, so the windows of each run are taken from an RTL run first. The netlist run of
# each window must then print the same window, or the netlist does not behave as the RTL did.
# shellcheck disable=SC2086
if stale "$build/rtl/ppi_tb" $rtl $bench; then
  echo "power: building the RTL bench"
  cat > "$build/rtl_cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
CELLS
  # shellcheck disable=SC2086
  verilator $options -O1 --top-module ppi_tb --Mdir "$build/rtl" -o ppi_tb -Irtl $rtl "$build/rtl_cells.sv" \
    $memories $bench > "$build/rtl_build.log" 2>&1 || { tail -20 "$build/rtl_build.log"; echo "FAIL power: the RTL bench does not build"; exit 1; }
fi

# build the netlist simulation with cell models from Liberty
# shellcheck disable=SC2086
if stale "$build/gates/ppi_power_tb" "$top_netlist" "$bank_netlist" $bench tests/power/ppi_power_tb.sv; then
  tests/scan_shift/kit_cells.sh "$build/kit_cells.v"
  echo "power: building the netlist simulation"
  start=$(date +%s)
  # shellcheck disable=SC2086
  verilator $options --trace -O1 --top-module ppi_power_tb --Mdir "$build/gates" -o ppi_power_tb \
    rtl/ppi_pkg.sv "$top_netlist" "$bank_netlist" "$build/kit_cells.v" $memories $bench \
    tests/power/ppi_power_tb.sv > "$build/gates_build.log" 2>&1 ||
    { tail -20 "$build/gates_build.log"; echo "FAIL power: the netlist simulation does not build"; exit 1; }
  echo "power: built in $(( $(date +%s) - start )) s"
fi

for run in "$@"; do
  case "$run" in
    workload) prefix=load ;;
    standby) prefix=standby ;;
    *) echo "FAIL power: unknown run $run"; exit 1 ;;
  esac

  # find the windows in RTL
  "$build/rtl/ppi_tb" +verilator+seed+1 +test=$run +period_ns=10 > "$build/$run.rtl.log" 2>&1 || true
  grep -q "^BENCH PASS" "$build/$run.rtl.log" ||
    { echo "FAIL power: the RTL run $run fails, log $build/$run.rtl.log"; exit 1; }
  for window in active blank; do
    from=$(sed -n "s/^FIGURE ${prefix}_${window}_start_ns \([0-9]*\)/\1/p" "$build/$run.rtl.log")
    to=$(sed -n "s/^FIGURE ${prefix}_${window}_end_ns \([0-9]*\)/\1/p" "$build/$run.rtl.log")
    [ -n "$from" ] && [ -n "$to" ] ||
      { echo "FAIL power: the RTL run $run gives no $window window, log $build/$run.rtl.log"; exit 1; }
    echo "power: $run $window window $from to $to ns in RTL"
    echo "$from $to" > "$build/$run.$window.rtl"
  done

  for window in active blank; do
    read -r from to < "$build/$run.$window.rtl"
    name=$run.$window
    rm -f "$build/$name.window"

    # run the netlist and compress the dump as it is written
    # The dump also holds the bench's real variables, whose fractional values sta cannot read, so they are
    # dropped on the way. Only the design's pins matter for power.
    rm -f "$build/$name.fifo" "$build/$name.vcd.gz"
    mkfifo "$build/$name.fifo"
    awk '/^ *\$var real / || /^r/ { next } { print }' "$build/$name.fifo" | gzip -1 > "$build/$name.vcd.gz" &
    packer=$!
    start=$(date +%s)
    "$build/gates/ppi_power_tb" +verilator+seed+1 +test=$run +period_ns=10 +vcd="$build/$name.fifo" \
      +from_ns=$from +to_ns=$to > "$build/$name.gates.log" 2>&1 || true
    # release the packer if the run never opened the dump
    if kill -0 $packer 2>/dev/null; then timeout 5 sh -c ": > '$build/$name.fifo'" || true; fi
    wait $packer
    rm -f "$build/$name.fifo"
    seconds=$(( $(date +%s) - start ))

    # check that the netlist run went as the RTL run did
    gate_from=$(sed -n "s/^FIGURE ${prefix}_${window}_start_ns \([0-9]*\)/\1/p" "$build/$name.gates.log")
    gate_to=$(sed -n "s/^FIGURE ${prefix}_${window}_end_ns \([0-9]*\)/\1/p" "$build/$name.gates.log")
    grep -E "^(error|FIGURE|power:)" "$build/$name.gates.log" | head -12 | sed 's/^/  /'
    if [ "$gate_from" != "$from" ] || [ "$gate_to" != "$to" ] || grep -q "^error" "$build/$name.gates.log"; then
      echo "FAIL power: the netlist run $run left the RTL's $window window ($gate_from to $gate_to ns), log $build/$name.gates.log"
      exit 1
    fi
    echo "$from $to" > "$build/$name.window"
    echo "power: $run $window window recorded in $seconds s, $(du -h "$build/$name.vcd.gz" | cut -f1) of compressed dump"
  done
done
