#!/bin/sh
# Build the top-level testbench with Verilator and run it outside sign-off

# Usage: tests/bench/run_bench.sh [run ...]   e.g. "test=workload" or "test=cases +set=1"
# BENCH_RTL=dir builds against another copy of the RTL, for example one with a mutant applied by hand.
set -e
cd "$(dirname "$0")/../.."
build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Write plain models of the two kit cells that the RTL instantiates, since sign-off makes its own from Liberty.
cat > "$build/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
CELLS

# build with the options that sign-off uses
source_dir=${BENCH_RTL:-rtl}
[ -f "$source_dir/ppi_pkg.sv" ] || { echo "no RTL in $source_dir"; exit 1; }
rtl="$source_dir/ppi_pkg.sv $(ls "$source_dir"/*.sv | grep -v '/ppi_pkg.sv$')"
# BENCH_PROBED=1 builds the bench under ppi_tb_probed, which also watches the clock gates, the partitions'
# clock pins and the macros' chip enables from inside the design; sign-off's bench may not look inside.
top=ppi_tb
probes=
if [ "${BENCH_PROBED:-0}" = 1 ]; then
  top=ppi_tb_probed
  probes=tb/ppi_tb_probed.sv
fi
echo "building the bench ($top) in $build from $source_dir"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j 2 -O1 --top-module $top --Mdir "$build/obj" -o ppi_tb -I"$source_dir" \
  $rtl "$build/cells.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/ppi_tb_model.sv tb/ppi_tb_video.sv tb/ppi_tb_ring.sv tb/ppi_tb_pixels.sv tb/ppi_tb.sv $probes \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# run each selected run and report its verdict
if [ $# -eq 0 ]; then
  set -- "test=workload" "test=standby" "test=cases" "test=resets_alone" "test=resets_together +seed=1" \
    "test=reset_toggle_order,macro_after_reset" "test=recenter_midframe,fast_display" "test=commit_in_setup" \
    "test=clear_after_queue,clear_held_words" "test=exhaust,frames_beside_fills,decay_beside_stream" \
    "test=standby_wake,standby_resets" "test=video_reset_stalled,shift_macros"
fi
failed=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$build/$name.log"
  echo "run $run"
  # shellcheck disable=SC2086
  "$build/obj/ppi_tb" +verilator+seed+1 +$run +period_ns=10 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  echo "  ${verdict:-no verdict} (${seconds:-?} s cpu), log $log"
  grep -E '^(error|FIGURE)' "$log" | head -10 | sed 's/^/  /'
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "$failed of $# runs failed"
[ "$failed" -eq 0 ]
