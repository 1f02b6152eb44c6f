#!/usr/bin/env bash
# Mutants of the partition and readout clock enables against the top-level testbench

# Usage: tests/bench/wake_mutants.sh [run ...]   e.g. "test=cases +set=1" (the default runs are below)
# WAKE_BUILD sets the work folder, WAKE_JOBS the number of mutants built and run at once (each build uses two threads),
# WAKE_ONLY a list of mutant names to build instead of all.
set -u
cd "$(dirname "$0")/../.."
build=${WAKE_BUILD:-build/wake_mutants}
jobs=${WAKE_JOBS:-2}
limit=${WAKE_TIMEOUT:-900}
only=${WAKE_ONLY:-}
[ $# -gt 0 ] || set -- "test=cases +set=1" "test=standby_resets"
probed_runs=("test=standby_wake")
mkdir -p "$build"

# Compile without C++ optimization, as the builds take most of the time and the runs are short.
export MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# name, then file and sed expression pairs, separated by @; each expression must change its file
# The 4-cycle tail covers a valid for the cycles after its next-state term, bank_idle covers update and sweep
# credits and the read credit covers most of a response's wait, so dropping one of those terms is caught only with
# the tail removed as well. The readout's terms are tested under the display pattern of standby_resets.
no_tail="ppi_bank_wake.sv@s/TAIL_CYCLES = 3'd4/TAIL_CYCLES = 3'd0/"
mutants=(
  "none"
  "no_update_next@ppi_bank_wake.sv@s/ upd_valid_next\[b\] |//"
  "no_sweep_next@ppi_bank_wake.sv@s/ swp_valid_next\[b\] |//"
  "no_read_next@ppi_bank_wake.sv@s/ rd_valid_next\[b\] |//"
  "no_bank_idle@ppi_bank_wake.sv@s/ | ~bank_idle\[b\];/;/"
  "no_valid_no_tail@ppi_bank_wake.sv@s/= upd_valid\[b\] |/=/@$no_tail"
  "no_credits_no_tail@ppi_bank_wake.sv@s/(update_owed\[b\] != '0) | (sweep_owed\[b\] != '0) | (read_owed\[b\] != '0) |//@$no_tail"
  "no_responses_no_tail@ppi_bank_wake.sv@s/(response_owed\[b\] != '0) | ~bank_idle/~bank_idle/@$no_tail"
  "readout_no_responses@ppi_bank_wake.sv@s/readout_activity | (|reads_pending)/readout_activity/"
  "readout_no_requests_no_tail@ppi_readout_fetch.sv@s/(draining \& drained) | issue |/(draining \& drained) |/@$no_tail"
)

# A gate held open changes no port, so these mutants run in the probed build, which watches the gates, under
# probed_runs, against their own unmutated build probed_none. Bit 4 of sweep_owed is bit 1 of partition 1's count;
# the three expressions give every reader a view of the register with that bit stuck high.
owed_view="ppi_bank_wake.sv@s/^  logic \[BANKS-1:0\]\[PORT_BITS-1:0\]   sweep_owed;/  logic [BANKS-1:0][PORT_BITS-1:0]   sweep_owed_register;\n  logic [BANKS-1:0][PORT_BITS-1:0]   sweep_owed;\n  assign sweep_owed = sweep_owed_register | 12'h010;/"
owed_reset="ppi_bank_wake.sv@s/sweep_owed <= '0;/sweep_owed_register <= '0;/"
owed_count="ppi_bank_wake.sv@s/sweep_owed\[b\] <= sweep_owed\[b\]/sweep_owed_register[b] <= sweep_owed[b]/"
probed_mutants=(
  "probed_none"
  "sweep_owed_bit4_high@$owed_view@$owed_reset@$owed_count"
)

# build and run one mutant on its own copy of the RTL, in the probed build when asked
run_mutant() {
  local name=$1 changes=${2#@} probed=$3
  shift 3
  local folder=$build/$name
  local fields file expression
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  IFS='@' read -r -a fields <<< "$changes"
  for ((i = 0; i + 1 < ${#fields[@]}; i += 2)); do
    file=${fields[i]}
    expression=${fields[i + 1]}
    cp "$folder/rtl/$file" "$folder/before.sv"
    sed -i "$expression" "$folder/rtl/$file"
    if cmp -s "$folder/before.sv" "$folder/rtl/$file"; then
      echo "stale" > "$folder/verdict"
      echo "done $name: stale"
      return
    fi
  done
  if BENCH_PROBED=$probed BENCH_RTL="$folder/rtl" BENCH_BUILD="$folder/bench" timeout "$limit" \
       tests/bench/run_bench.sh "$@" > "$folder/bench.out" 2>&1; then
    echo "passed" > "$folder/verdict"
  elif [ -x "$folder/bench/obj/ppi_tb" ]; then
    echo "failed" > "$folder/verdict"
  else
    echo "not built" > "$folder/verdict"
  fi
  echo "done $name: $(cat "$folder/verdict")"
}

# keep the mutants named in WAKE_ONLY
selected() {
  [ -z "$only" ] || [[ " $only " == *" $1 "* ]]
}

# wait for a free job slot
wait_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# run the mutants, a few at a time
echo "wake mutants: ${#mutants[@]} + ${#probed_mutants[@]} probed builds in $build, $jobs at a time, runs: $*," \
  "probed runs: ${probed_runs[*]}"
for mutant in "${mutants[@]}"; do
  name=${mutant%%@*}
  selected "$name" || continue
  wait_slot
  echo "start $name"
  run_mutant "$name" "${mutant#"$name"}" 0 "$@" &
done
for mutant in "${probed_mutants[@]}"; do
  name=${mutant%%@*}
  selected "$name" || continue
  wait_slot
  echo "start $name (probed)"
  run_mutant "$name" "${mutant#"$name"}" 1 "${probed_runs[@]}" &
done
wait

# report each verdict with the first error of its logs
survivors=0
for mutant in "${mutants[@]}" "${probed_mutants[@]}"; do
  name=${mutant%%@*}
  selected "$name" || continue
  folder=$build/$name
  verdict=$(cat "$folder/verdict" 2>/dev/null || echo "no verdict")
  first=$(grep -h -m1 -E '%Error: .*Assertion failed|^error' "$folder"/bench/test*.log 2>/dev/null | head -1)
  if [ "$name" = "none" ] || [ "$name" = "probed_none" ]; then
    if [ "$verdict" = "passed" ]; then
      echo "$name: unmutated, passed"
    else
      echo "$name: unmutated, FAILED, so no verdict on its mutants holds, see $folder/bench.out"
      survivors=$((survivors + 1))
    fi
  elif [ "$verdict" = "failed" ]; then
    echo "$name: caught: ${first:-see $folder/bench.out}"
  else
    echo "$name: SURVIVED ($verdict)"
    survivors=$((survivors + 1))
  fi
done
echo "wake mutants: $survivors problems"
[ "$survivors" -eq 0 ]
