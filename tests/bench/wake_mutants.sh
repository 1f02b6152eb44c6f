#!/usr/bin/env bash
# Mutants of the clock gate enables and of the decay timer against the testbenches

# Usage: tests/bench/wake_mutants.sh [run ...]   e.g. "test=cases +set=1" (the default runs are below)
# WAKE_BUILD sets the work folder, WAKE_JOBS the number of mutants built and run at once (each build uses two threads),
# WAKE_ONLY a list of mutant names to build instead of all. WAKE_SETS chooses the sets: wake (the 1.0 RTL under the
# top-level bench), decay (the patched RTL of build/eco/rtl, or DECAY_RTL, under the decay bench, in
# DECAY_MUTANT_BUILD) or both.
set -u
cd "$(dirname "$0")/../.."
build=${WAKE_BUILD:-build/wake_mutants}
decay_build=${DECAY_MUTANT_BUILD:-build/decay-mutants}
decay_rtl=${DECAY_RTL:-build/eco/rtl}
jobs=${WAKE_JOBS:-2}
limit=${WAKE_TIMEOUT:-900}
only=${WAKE_ONLY:-}
sets=${WAKE_SETS:-wake decay}
[ $# -gt 0 ] || set -- "test=cases +set=1" "test=standby_resets"
probed_runs=("test=standby_wake")
mkdir -p "$build" "$decay_build"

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

# Mutants of the patched decay timer, its three gate enables and the conversion gate enable, each run under the
# decay bench's runs named for it. Without a decay sweep in standby the frames show no decay, so the port-level
# runs catch a timer that stops or a gate that never opens. A term whose loss only changes gate edges is judged
# in the probed build. The three timer gates are the only cells on free_clk. No expression may hold an @, which
# separates the fields.
timer_gates="ppi_sweep_ctrl.sv@s/(free_clk),/(core_clk),/"
active_line='/assign decay_active =/'
low_line='/assign prescale_low_enable =/'
high_line='/assign prescale_high_enable =/'
timer_line='/assign timer_enable =/'
# The RTL's own assertions on the conversion gate and on the partitions' sweep credits stop a run at once, so two
# of the term mutants also run without them to show that the bench's checks catch them.
no_gate_assertion="ppi_top.sv@s/assert ((swp_valid == '0)/assert (1'b1 || (swp_valid == '0)/"
no_credit_assertion="ppi_bank_wake.sv@s/assert (!swp_credit\[b\] ||/assert (1'b1 || !swp_credit[b] ||/"
standby_runs="test=decay_standby"
decay_mutants=(
  "decay_none@test=decay_standby test=decay_interval_change test=decay_core_reset test=decay_beside_traffic"
  "timer_on_gated_clock@$standby_runs@$timer_gates"
  "active_no_start@$standby_runs@ppi_sweep_ctrl.sv@${active_line}s/decay_pending | decay_start | /decay_pending | /"
  "active_no_running@$standby_runs@ppi_sweep_ctrl.sv@${active_line}s/ | (decay_running != '0)//"
  "active_no_credits@$standby_runs@ppi_sweep_ctrl.sv@${active_line}s/ | (credits_home != '1)//"
  "active_no_running_unasserted@$standby_runs@ppi_sweep_ctrl.sv@${active_line}s/ | (decay_running != '0)//@$no_gate_assertion"
  "active_no_credits_unasserted@$standby_runs@ppi_sweep_ctrl.sv@${active_line}s/ | (credits_home != '1)//@$no_gate_assertion@$no_credit_assertion"
  "enable_no_decay_active@$standby_runs@ppi_regs.sv@s/= (keep_alive != '0) | decay_active;/= (keep_alive != '0);/"
  "no_restart_on_change@test=decay_interval_change@ppi_sweep_ctrl.sv@s/if ((decay_interval == '0) || (decay_interval != interval_seen)) begin/if (decay_interval == '0) begin/"
  "high_no_nibble_wrap@$standby_runs@ppi_sweep_ctrl.sv@${high_line}s/ | (timer_on & (prescale\[3:0\] == 4'hF))//"
  "high_no_change@test=decay_interval_change@ppi_sweep_ctrl.sv@${high_line}s/= interval_change | /= /"
  "timer_no_change@$standby_runs@ppi_sweep_ctrl.sv@${timer_line}s/= interval_change | /= /"
  "timer_no_wrap@$standby_runs@ppi_sweep_ctrl.sv@${timer_line}s/ | (timer_on & (prescale == 16'hFFFF))//"
  "timer_no_pending@$standby_runs@ppi_sweep_ctrl.sv@${timer_line}s/ | decay_pending//"
  "timer_no_start@$standby_runs@ppi_sweep_ctrl.sv@${timer_line}s/ | decay_start;/;/"
)
# Sweep control takes an owed sweep on the free clock, so the gated logic never needs the edge that decay_pending
# opens. Without that term every port-level run passed, and only the probed build's check of the enable terms
# sees the missing edge. An enable held high changes no port either: it is sign-off's survivor of the ECO
# configuration's draw, and the probed build sees the gate open in standby. A timer gate held open changes no port
# either, because each extra edge gives its registers the value that they hold, or clears the low nibble while the
# interval is 0, when no register reads it. Only the probe of the timer enables sees those edges.
decay_probed_mutants=(
  "decay_probed_none@test=decay_standby test=decay_interval_change"
  "probed_active_no_pending@test=decay_standby@ppi_sweep_ctrl.sv@${active_line}s/= decay_pending | /= /"
  "probed_active_held@test=decay_standby@ppi_sweep_ctrl.sv@${active_line}s/= decay_pending | decay_start | /= 1'b1 | /"
  "probed_low_held@test=decay_standby@ppi_sweep_ctrl.sv@${low_line}s/= timer_on;/= 1'b1;/"
  "probed_high_held@test=decay_standby@ppi_sweep_ctrl.sv@${high_line}s/= .*;/= 1'b1;/"
  "probed_timer_held@test=decay_standby@ppi_sweep_ctrl.sv@${timer_line}s/= .*;/= 1'b1;/"
)

# build and run one mutant on its own copy of the RTL, in the probed build when asked
# The kind is wake (the top-level bench on rtl/) or decay (the decay bench on the patched RTL).
run_mutant() {
  local kind=$1 name=$2 changes=${3#@} probed=$4
  shift 4
  local folder=$build/$name source=rtl
  local fields file expression
  if [ "$kind" = decay ]; then
    folder=$decay_build/$name
    source=$decay_rtl
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source" "$folder/rtl"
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
  local runner=tests/bench/run_bench.sh binary=$folder/bench/obj/ppi_tb
  [ "$kind" = decay ] && runner=tests/decay/run.sh binary=$folder/bench/obj/ppi_decay_tb
  if BENCH_PROBED=$probed BENCH_RTL="$folder/rtl" BENCH_BUILD="$folder/bench" DECAY_PROBED=$probed \
       DECAY_RTL="$folder/rtl" DECAY_BUILD="$folder/bench" DECAY_JOBS=2 timeout "$limit" \
       "$runner" "$@" > "$folder/bench.out" 2>&1; then
    echo "passed" > "$folder/verdict"
  elif [ -x "$binary" ]; then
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

# keep the sets named in WAKE_SETS
in_set() {
  [[ " $sets " == *" $1 "* ]]
}

# run the mutants, a few at a time
if in_set wake; then
  echo "wake mutants: ${#mutants[@]} + ${#probed_mutants[@]} probed builds in $build, $jobs at a time, runs: $*," \
    "probed runs: ${probed_runs[*]}"
  for mutant in "${mutants[@]}"; do
    name=${mutant%%@*}
    selected "$name" || continue
    wait_slot
    echo "start $name"
    run_mutant wake "$name" "${mutant#"$name"}" 0 "$@" &
  done
  for mutant in "${probed_mutants[@]}"; do
    name=${mutant%%@*}
    selected "$name" || continue
    wait_slot
    echo "start $name (probed)"
    run_mutant wake "$name" "${mutant#"$name"}" 1 "${probed_runs[@]}" &
  done
fi

# Each decay mutant carries its runs after its name, so the changes follow the second @.
start_decay() {
  local entry=$1 probed=$2 name runs changes
  name=${entry%%@*}
  selected "$name" || return 0
  changes=${entry#"$name"@}
  runs=${changes%%@*}
  changes=${changes#"$runs"}
  wait_slot
  echo "start $name${probed:+ (probed)}, runs: $runs"
  # shellcheck disable=SC2086
  run_mutant decay "$name" "$changes" "${probed:-0}" $runs &
}
if in_set decay; then
  if [ ! -f "$decay_rtl/ppi_pkg.sv" ]; then
    echo "decay mutants: no patched RTL in $decay_rtl, so none can run"
    decay_missing=1
  else
    decay_missing=0
    echo "decay mutants: ${#decay_mutants[@]} + ${#decay_probed_mutants[@]} probed builds in $decay_build from $decay_rtl"
    for mutant in "${decay_mutants[@]}"; do
      start_decay "$mutant" ""
    done
    for mutant in "${decay_probed_mutants[@]}"; do
      start_decay "$mutant" 1
    done
  fi
fi
wait

# report each verdict with the first error of its logs
survivors=0
reported=()
in_set wake && reported+=("${mutants[@]/#/$build/}" "${probed_mutants[@]/#/$build/}")
if in_set decay; then
  reported+=("${decay_mutants[@]/#/$decay_build/}" "${decay_probed_mutants[@]/#/$decay_build/}")
  [ "$decay_missing" -eq 0 ] || survivors=$((survivors + 1))
fi
for mutant in "${reported[@]}"; do
  folder=${mutant%%@*}
  name=${folder##*/}
  selected "$name" || continue
  verdict=$(cat "$folder/verdict" 2>/dev/null || echo "no verdict")
  first=$(grep -h -m1 -E '%Error: .*Assertion failed|^error' "$folder"/bench/test*.log 2>/dev/null | head -1)
  if [[ "$name" == *none ]]; then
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
