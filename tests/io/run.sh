#!/usr/bin/env bash
# Build and run the I/O unit testbenches
set -u
cd "$(dirname "$0")/../.."

threads=${THREADS:-2}
seeds=${SEEDS:-"1 2 3"}
out=${IO_BUILD:-build/io}
rtl=${UNIT_RTL:-build/fix/rtl}
[ -f "$rtl/ppi_pkg.sv" ] || { echo "FAIL io benches: no RTL in $rtl (make fix-rtl writes it, or set UNIT_RTL)"; exit 1; }
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags=(--binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j "$threads")
common=($rtl/ppi_pkg.sv tests/io/sync_model.sv tests/io/kit_cells.v)

declare -A sources
sources[readout_fifo_tb]="$rtl/ppi_readout_fifo.sv"
sources[ring_tb]="$rtl/ppi_clock_gate.sv $rtl/ppi_reset_sync.sv $rtl/ppi_ring_node.sv $rtl/ppi_regs.sv"
sources[readout_tb]="$rtl/ppi_readout_fetch.sv $rtl/ppi_readout_fifo.sv $rtl/ppi_readout_stream.sv $rtl/ppi_readout.sv"
sources[video_rx_tb]="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $rtl/ppi_clock_gate.sv $rtl/ppi_reset_sync.sv $rtl/ppi_spoke_ram.sv $rtl/ppi_video_rx.sv"

passed=0
failed=0
for bench in ${IO_BENCHES:-readout_fifo_tb ring_tb video_rx_tb readout_tb}; do
  echo "build $bench"
  # shellcheck disable=SC2086
  if ! verilator "${flags[@]}" --Mdir "$out/$bench" -o "$bench" --top-module "$bench" \
         "${common[@]}" ${sources[$bench]} "tests/io/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log="$out/$bench.seed$seed.log"
    "$out/$bench/$bench" +seed="$seed" > "$log" 2>&1
    if grep -q "^1 passed, 0 failed" "$log"; then
      echo "PASS $bench seed $seed: $(grep -m1 "^$bench: .*errors" "$log" || true)"
      passed=$((passed + 1))
    else
      echo "FAIL $bench seed $seed, see $log"
      grep -m5 ERROR "$log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
