#!/bin/bash
# Build and run the conversion unit testbenches with Verilator.
# Usage: tests/conversion/run.sh [testbench ...] [-- plusargs]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CONVERSION_BUILD:-$root/build/conversion}
threads=${THREADS:-2}
rtl=${UNIT_RTL:-build/fix/rtl}
case $rtl in /*) ;; *) rtl=$root/$rtl ;; esac
[ -f "$rtl/ppi_pkg.sv" ] || { echo "FAIL conversion benches: no RTL in $rtl (make fix-rtl writes it, or set UNIT_RTL)"; exit 1; }
benches=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then shift; plusargs=("$@"); break; fi
  benches+=("$1"); shift
done
[ ${#benches[@]} -eq 0 ] && benches=(tb_spoke_setup tb_walker tb_update_switch tb_sweep_ctrl tb_recenter_frame)

declare -A sources
sources[tb_spoke_setup]="ppi_sync.sv ppi_setup_cordic.sv ppi_setup_multiplier.sv ppi_spoke_setup.sv"
sources[tb_walker]="ppi_walker.sv"
sources[tb_update_switch]="ppi_update_switch.sv"
sources[tb_sweep_ctrl]="ppi_clock_gate.sv ppi_sweep_engine.sv ppi_sweep_ctrl.sv"
sources[tb_recenter_frame]="ppi_clock_gate.sv ppi_sync.sv ppi_sweep_engine.sv ppi_sweep_ctrl.sv ppi_readout_fetch.sv
  ppi_readout_fifo.sv ppi_readout_stream.sv ppi_readout.sv ppi_bank_wake.sv"

failed=0
for bench in "${benches[@]}"; do
  echo "== $bench: building"
  files=("$rtl/ppi_pkg.sv")
  for f in ${sources[$bench]}; do files+=("$rtl/$f"); done
  files+=("$root/tests/io/kit_cells.v" "$root/tests/conversion/$bench.sv")
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -I"$root/tests/conversion" --top-module "$bench" -Mdir "$build/$bench" -o sim \
      "${files[@]}" > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $build/$bench/build.log"
    failed=1
    continue
  fi
  echo "== $bench: running"
  "$build/$bench/sim" "${plusargs[@]}" | tee "$build/$bench/run.log"
  if ! grep -q "^PASS $bench" "$build/$bench/run.log"; then
    failed=1
  fi
done
exit $failed
