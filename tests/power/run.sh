#!/bin/bash
# Activity of the final netlists under the top-level testbench

# Usage: tests/power/run.sh workload|standby|standby_decay ...
# The netlists come from BANK_DIR and TOP_DIR (sign-off folders, build/signoff/LEVEL by default) or from
# BANK_NETLIST and TOP_NETLIST. The windows are found in the RTL folder POWER_RTL (default rtl), which holds
# the files that POWER_DESIGN lists (default designs/ppi_top.json). Output goes to POWER_BUILD (default
# build/own/power): RUN.WINDOW.vcd.gz and RUN.WINDOW.window for each window of each run.
set -e
cd "$(dirname "$0")/../.."
[ $# -gt 0 ] || { echo "usage: $0 workload|standby|standby_decay ..."; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
bank_netlist=${BANK_NETLIST:-${BANK_DIR:-build/signoff/ppi_bank}/layout/final.v}
top_netlist=${TOP_NETLIST:-${TOP_DIR:-build/signoff/ppi_top}/layout/final.v}
design=${POWER_DESIGN:-designs/ppi_top.json}
rtl_dir=${POWER_RTL:-rtl}
build=${POWER_BUILD:-build/own/power}
threads=${THREADS:-4}
# Each simulation is built on THREADS threads, and as many run side by side as 12 threads allow.
slots=$(( 12 / threads ))
[ "$slots" -ge 1 ] || slots=1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique"
mkdir -p "$build"
started=$(date +%s)

# name the testbench, the figure prefix and the windows of each run
describe() {
  case "$1" in
    workload) bench=main prefix=load windows="active blank" ;;
    standby) bench=main prefix=standby windows="active blank" ;;
    standby_decay) bench=decay prefix=decay windows="idle_active idle_blank sweep" ;;
    *) return 1 ;;
  esac
}
benches=""
for run in "$@"; do
  describe "$run" || { echo "FAIL power: unknown run $run"; exit 1; }
  case " $benches " in *" $bench "*) ;; *) benches="$benches $bench" ;; esac
done

# give the top, the files and the power wrapper of a testbench
bench_top() { [ "$1" = main ] && echo ppi_tb || echo ppi_decay_tb; }
bench_files() { [ "$1" = main ] && echo "$main_bench" || echo "$decay_bench"; }
bench_wrapper() { [ "$1" = main ] && echo ppi_power_tb || echo ppi_power_decay_tb; }

# check the inputs
for netlist in "$top_netlist" "$bank_netlist"; do
  [ -r "$netlist" ] || { echo "FAIL power: no netlist at $netlist"; exit 1; }
  echo "power: netlist $netlist"
done
[ -r "$design" ] || { echo "FAIL power: no design file $design"; exit 1; }
rtl=$(jq -r '.files[]' "$design" | sed "s|.*/|$rtl_dir/|" | tr '\n' ' ')
for file in $rtl; do
  [ -r "$file" ] || { echo "FAIL power: no RTL file $file"; exit 1; }
done
echo "power: RTL from $rtl_dir, file list of $design"
main_bench=$(jq -r '.bench.files[]' "$design" | tr '\n' ' ')
decay_bench="tb/ppi_tb_model.sv tb/ppi_tb_video.sv tb/ppi_tb_ring.sv tb/ppi_tb_pixels.sv tests/decay/ppi_decay_tb.sv"
for name in $benches; do
  for file in $(bench_files $name); do
    [ -r "$file" ] || { echo "FAIL power: no testbench file $file"; exit 1; }
  done
done

# tell whether a simulation was built with other arguments or before any of its files changed
# The note of arguments dates the last build, since Verilator leaves the binary alone when nothing changed.
stale() {
  target=$1
  shift
  [ -x "$target" ] && [ -r "$target.arguments" ] || return 0
  [ "$(cat "$target.arguments")" = "$*" ] || return 0
  for argument in "$@"; do
    [ -f "$argument" ] && [ "$argument" -nt "$target.arguments" ] && return 0
  done
  return 1
}

# start a job once fewer than the allowed number run
start_job() {
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
    wait -n || true
  done
  "$@" &
}

# build one simulation and note its arguments once it has built
build_simulation() {
  label=$1
  target=$2
  log=$3
  shift 3
  echo "power: building the $label"
  begin=$(date +%s)
  rm -f "$target.arguments"
  if verilator -j "$threads" "$@" > "$log" 2>&1; then
    echo "$*" > "$target.arguments"
    echo "power: built the $label in $(( $(date +%s) - begin )) s"
  else
    tail -20 "$log"
    echo "power: the $label does not build, log $log"
  fi
}

# The RTL bench runs on kit cell stand-ins for the clock gate and the clock mux, which the RTL wrappers name.
cat > "$build/rtl_cells.sv.new" <<'CELLS'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
CELLS
tests/scan_shift/kit_cells.sh "$build/kit_cells.v.new"

# keep the cell files' dates unless their text changed, so that the simulations stay current
for cells in rtl_cells.sv kit_cells.v; do
  cmp -s "$build/$cells.new" "$build/$cells" || mv "$build/$cells.new" "$build/$cells"
  rm -f "$build/$cells.new"
done

# build the RTL and netlist simulations of each testbench
# The netlist simulation takes its cell models from Liberty.
for name in $benches; do
  top=$(bench_top $name)
  files=$(bench_files $name)
  wrapper=$(bench_wrapper $name)
  rtl_target=$build/rtl_$name/$top
  rtl_arguments="$options -O1 --top-module $top --Mdir $build/rtl_$name -o $top -I$rtl_dir $rtl $build/rtl_cells.sv
    $memories $files"
  # shellcheck disable=SC2086
  if stale "$rtl_target" $rtl_arguments; then
    # shellcheck disable=SC2086
    start_job build_simulation "RTL $top" "$rtl_target" "$build/rtl_$name.build.log" $rtl_arguments
  fi
  gates_target=$build/gates_$name/$wrapper
  gates_arguments="$options --trace -O1 --top-module $wrapper --Mdir $build/gates_$name -o $wrapper
    $rtl_dir/ppi_pkg.sv $top_netlist $bank_netlist $build/kit_cells.v $memories $files tests/power/$wrapper.sv"
  # shellcheck disable=SC2086
  if stale "$gates_target" $gates_arguments; then
    # shellcheck disable=SC2086
    start_job build_simulation "netlist $wrapper" "$gates_target" "$build/gates_$name.build.log" $gates_arguments
  fi
done
wait
for name in $benches; do
  for target in "$build/rtl_$name/$(bench_top $name)" "$build/gates_$name/$(bench_wrapper $name)"; do
    [ -r "$target.arguments" ] || { echo "FAIL power: no simulation at $target"; exit 1; }
  done
done

# run one RTL run to the end, to find its windows
rtl_run() {
  run=$1
  begin=$(date +%s)
  "$build/rtl_$bench/$(bench_top $bench)" +verilator+seed+1 +test=$run +period_ns=10 > "$build/$run.rtl.log" 2>&1 || true
  echo "power: RTL run $run ended in $(( $(date +%s) - begin )) s"
}
for run in "$@"; do
  describe "$run"
  rm -f "$build/$run".*.window "$build/$run".*.rtl "$build/$run.interval"
  start_job rtl_run "$run"
done
wait

# take the windows from the RTL runs
for run in "$@"; do
  describe "$run"
  grep -q "^BENCH PASS" "$build/$run.rtl.log" ||
    { echo "FAIL power: the RTL run $run fails, log $build/$run.rtl.log"; exit 1; }
  for window in $windows; do
    from=$(sed -n "s/^FIGURE ${prefix}_${window}_start_ns \([0-9]*\)$/\1/p" "$build/$run.rtl.log")
    to=$(sed -n "s/^FIGURE ${prefix}_${window}_end_ns \([0-9]*\)$/\1/p" "$build/$run.rtl.log")
    if [ -z "$from" ] || [ -z "$to" ] || [ "$(echo "$from" | wc -l)" -ne 1 ] || [ "$(echo "$to" | wc -l)" -ne 1 ] ||
      [ "$to" -le "$from" ]; then
      echo "FAIL power: the RTL run $run gives no single $window window, log $build/$run.rtl.log"
      exit 1
    fi
    echo "power: $run $window window $from to $to ns in RTL"
    echo "$from $to" > "$build/$run.$window.rtl"
  done
  if [ "$run" = standby_decay ]; then
    interval=$(sed -n 's/^FIGURE decay_interval \([0-9]*\)$/\1/p' "$build/$run.rtl.log")
    [ -n "$interval" ] && [ "$(echo "$interval" | wc -l)" -eq 1 ] ||
      { echo "FAIL power: the RTL run $run gives no decay interval, log $build/$run.rtl.log"; exit 1; }
    echo "power: $run commits DECAY.interval $interval"
    echo "$interval" > "$build/$run.interval"
  fi
done

# list the figures of a netlist log that differ from the RTL log's
figures_differ() {
  awk 'NR == FNR { if ($1 == "FIGURE") rtl[$2] = $3; next }
    $1 == "FIGURE" && rtl[$2] != $3 { printf "%s %s (RTL %s) ", $2, $3, rtl[$2] }' "$1" "$2"
}

# record one window of a run from the netlist
record_window() {
  run=$1
  window=$2
  describe "$run"
  name=$run.$window
  read -r from to < "$build/$name.rtl"
  rm -f "$build/$name.window" "$build/$name.fifo" "$build/$name.vcd.gz"
  echo "power: $name netlist run started, window $from to $to ns"

  # run the netlist and compress the dump as it is written
  # The dump also holds the bench's real variables, whose fractional values sta cannot read, so they are
  # dropped on the way. Only the design's pins matter for power.
  mkfifo "$build/$name.fifo"
  awk '/^ *\$var real / || /^r/ { next } { print }' "$build/$name.fifo" | gzip -1 > "$build/$name.vcd.gz" &
  packer=$!
  begin=$(date +%s)
  "$build/gates_$bench/$(bench_wrapper $bench)" +verilator+seed+1 +test=$run +period_ns=10 +vcd="$build/$name.fifo" \
    +from_ns=$from +to_ns=$to > "$build/$name.gates.log" 2>&1 || true
  # release the packer if the run never opened the dump
  if kill -0 $packer 2>/dev/null; then timeout 5 sh -c ": > '$build/$name.fifo'" || true; fi
  wait $packer || true
  rm -f "$build/$name.fifo"
  seconds=$(( $(date +%s) - begin ))

  # check that the netlist run went as the RTL run did
  # Every figure that the netlist run printed before its window closed must be the RTL's.
  log=$build/$name.gates.log
  gate_from=$(sed -n "s/^FIGURE ${prefix}_${window}_start_ns \([0-9]*\)$/\1/p" "$log")
  gate_to=$(sed -n "s/^FIGURE ${prefix}_${window}_end_ns \([0-9]*\)$/\1/p" "$log")
  differing=$(figures_differ "$build/$run.rtl.log" "$log")
  if [ "$run" = standby_decay ] && ! grep -qx "FIGURE decay_interval $(cat "$build/$run.interval")" "$log"; then
    differing="$differing decay_interval missing"
  fi
  if [ "$gate_from" != "$from" ] || [ "$gate_to" != "$to" ] || [ -n "$differing" ] ||
    grep -qE "^(error|POWER FAIL)" "$log"; then
    grep -E "^(error|POWER FAIL)" "$log" | head -8 | sed "s/^/  $name: /"
    echo "power: $name left the RTL's run ($gate_from to $gate_to ns${differing:+, $differing}) after $seconds s, log $log"
    return
  fi
  echo "$from $to" > "$build/$name.window"
  echo "power: $name window recorded in $seconds s, $(du -h "$build/$name.vcd.gz" | cut -f1) of compressed dump"
}

# run the decay workload whole on the netlist
# Each window's run stops at the window's end, so only this run reaches the frame after the sweep, where the
# testbench checks the image that the netlist decayed.
whole_run() {
  run=$1
  describe "$run"
  log=$build/$run.whole.gates.log
  echo "power: $run whole netlist run started"
  begin=$(date +%s)
  "$build/gates_$bench/$(bench_wrapper $bench)" +verilator+seed+1 +test=$run +period_ns=10 +whole > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - begin ))
  if ! grep -q "^BENCH PASS" "$log" || [ -n "$(figures_differ "$build/$run.rtl.log" "$log")" ] ||
    [ "$(grep -c "^FIGURE " "$log")" -ne "$(grep -c "^FIGURE " "$build/$run.rtl.log")" ]; then
    grep -E "^(error|BENCH)" "$log" | head -8 | sed "s/^/  $run whole: /"
    echo "power: $run whole netlist run fails or leaves the RTL's figures after $seconds s, log $log"
    return
  fi
  : > "$build/$run.whole"
  echo "power: $run whole netlist run passes with the RTL's figures in $seconds s"
}

# record the windows side by side
# The netlist simulation runs on one thread, which was faster than four. Each window still counts THREADS of
# the 12 threads, since its packer runs beside it.
# The runs that simulate longest start first.
echo "power: netlist runs $slots at a time"
for run in "$@"; do
  describe "$run"
  rm -f "$build/$run.whole"
  if [ "$bench" = decay ]; then
    start_job whole_run "$run"
  fi
done
jobs_by_end=$(for run in "$@"; do
  describe "$run"
  for window in $windows; do
    read -r from to < "$build/$run.$window.rtl"
    echo "$to:$run:$window"
  done
done | sort -t: -k1,1 -rn)
for job in $jobs_by_end; do
  run=$(echo "$job" | cut -d: -f2)
  window=$(echo "$job" | cut -d: -f3)
  start_job record_window "$run" "$window"
done
wait
failed=0
for run in "$@"; do
  describe "$run"
  for window in $windows; do
    [ -r "$build/$run.$window.window" ] || { echo "FAIL power: no $run $window window from the netlist"; failed=1; }
  done
  if [ "$bench" = decay ] && [ ! -e "$build/$run.whole" ]; then
    echo "FAIL power: the whole $run run does not pass on the netlist"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "power: $* recorded in $(( $(date +%s) - started )) s"
