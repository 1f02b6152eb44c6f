#!/bin/sh
# Build the decay testbench with Verilator and run it

# Usage: tests/decay/run.sh [run ...]   e.g. "test=decay_standby" (the default is every sign-off run)
# DECAY_RTL names the RTL folder (default build/fix/rtl, the release 1.3 RTL), DECAY_BUILD the work folder
# (default build/decay-bench), DECAY_PROBED=1 builds the probed top that also watches the clock gates.
set -e
cd "$(dirname "$0")/../.."
source_dir=${DECAY_RTL:-build/fix/rtl}
build=${DECAY_BUILD:-build/decay-bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -f "$source_dir/ppi_pkg.sv" ]; then
  echo "FAIL decay bench: no RTL in $source_dir (make fix-rtl writes it, or set DECAY_RTL)"
  exit 1
fi
mkdir -p "$build"

# Write plain models of the two kit cells that the RTL instantiates.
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

# choose the plain or the probed top
top=ppi_decay_tb
probes=
if [ "${DECAY_PROBED:-0}" = 1 ]; then
  top=ppi_decay_probed
  probes=tests/decay/ppi_decay_probed.sv
fi

# build with the options of the top-level bench
rtl="$source_dir/ppi_pkg.sv $(ls "$source_dir"/*.sv | grep -v '/ppi_pkg.sv$')"
echo "decay bench: building $top in $build from $source_dir"
started=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j "${DECAY_JOBS:-4}" -O1 --top-module $top --Mdir "$build/obj" -o ppi_decay_tb -I"$source_dir" \
  $rtl "$build/cells.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/ppi_tb_model.sv tb/ppi_tb_video.sv tb/ppi_tb_ring.sv tb/ppi_tb_pixels.sv tests/decay/ppi_decay_tb.sv $probes \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL decay bench: build failed"; exit 1; }
echo "decay bench: built in $(( $(date +%s) - started )) s"

# run each selected run and report its verdict and wall time
if [ $# -eq 0 ]; then
  set -- "test=decay_standby" "test=decay_interval_change" "test=decay_core_reset" "test=decay_beside_traffic" \
    "test=recenter_standby" "test=decay_waiting_commit"
fi
failed=0
total=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$build/$name.log"
  echo "decay bench: run $run"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ppi_decay_tb" +verilator+seed+1 +$run +period_ns=10 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  last=$(grep -v '^- ' "$log" | tail -1)
  [ "$last" = "BENCH PASS" ] || verdict="${verdict:-no verdict}, last line: $last"
  printf '  %s (%.1f s wall), log %s\n' "${verdict:-no verdict}" "$seconds" "$log"
  grep -E '^(error|FIGURE|%Error)' "$log" | head -12 | sed 's/^/  /'
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
printf 'decay bench: %d of %d runs failed on %s (%s), %.1f s wall in all\n' "$failed" "$#" "$source_dir" "$top" "$total"
[ "$failed" -eq 0 ]
