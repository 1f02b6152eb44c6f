#!/bin/sh
# Formal comparison of the decay timer

set -u
cd "$(dirname "$0")/../../.."
mode=${1:-prove}
here=$PWD
work=$here/build/formal-timer/$mode
sby=/usr/local/bin/sby
limit=1200

fail() {
  echo "FAIL formal-timer: $*"
  exit 1
}

case "$mode" in
  prove | mutant) ;;
  *) fail "unknown mode $mode (prove or mutant)" ;;
esac

# check the tools
for tool in "$sby" yosys yices-smt2 patch; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done

# copy the 1.0 RTL twice
echo "formal timer: patching into $work"
rm -rf "$work"
mkdir -p "$work/free" "$work/gated"
cp -r rtl "$work/free/"
cp -r rtl "$work/gated/"

# apply the release 1.1 patches, the first to the free-running copy and both to the gated copy
apply_patch() {
  if ! patch -d "$work/$1" -p1 --forward --batch --fuzz=0 < "eco/$2" >> "$work/$1/patch.log" 2>&1; then
    cat "$work/$1/patch.log"
    fail "eco/$2 does not apply to the $1 copy"
  fi
  if [ -n "$(find "$work/$1" -name '*.rej')" ]; then
    fail "eco/$2 left rejected hunks in the $1 copy"
  fi
}
apply_patch free decay_timer.patch
apply_patch gated decay_timer.patch
apply_patch gated timer_gates.patch

# Check that the copies differ only in the timer, which is all that the cut below compares.
timer_only() {
  sed -e '/^  \/\/ count decay intervals/,/^  \/\/ hold the conversion gate open/d' -e '/^  input  logic *test_enable,$/d' \
    -e '/^  logic  *\(\[15:0\]  *\)\?\(prescale_next\|timer_on\|interval_change\|[a-z_]*_enable\|[a-z_]*_clk\);$/d' "$1"
}
timer_only "$work/free/rtl/ppi_sweep_ctrl.sv" > "$work/free/outside_timer.sv"
timer_only "$work/gated/rtl/ppi_sweep_ctrl.sv" > "$work/gated/outside_timer.sv"
cmp -s "$work/free/outside_timer.sv" "$work/gated/outside_timer.sv" ||
  fail "the copies of ppi_sweep_ctrl differ outside the timer (diff $work/free/outside_timer.sv $work/gated/outside_timer.sv)"
cmp -s "$work/free/rtl/ppi_sweep_engine.sv" "$work/gated/rtl/ppi_sweep_engine.sv" || fail "the copies of ppi_sweep_engine differ"

# The mutant drops the nibble wrap from the high prescaler gate, so the upper twelve bits never count.
if [ "$mode" = mutant ]; then
  echo "formal timer: mutating u_prescale_high_gate's enable in the gated copy"
  target=$work/gated/rtl/ppi_sweep_ctrl.sv
  cp "$target" "$work/ppi_sweep_ctrl.unmutated.sv"
  sed -i "/assign prescale_high_enable =/s/ | (timer_on & (prescale\[3:0\] == 4'hF))//" "$target"
  cmp -s "$target" "$work/ppi_sweep_ctrl.unmutated.sv" && fail "the mutation did not change $target"
  grep 'assign prescale_high_enable =' "$target" | sed 's/^ */  /'
fi

# write a plain model of the clock gate cell
cat > "$work/sg13g2_slgcp_1.sv" <<'CELL'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# Cut each copy at the timer: its inputs from the gated logic become ports, and its registers are exposed.
# Each copy is flattened and renamed before the next is read, because both define the same modules.
formal=$here/tests/decay/formal
cat > "$work/formal_timer.sby" <<SBY
[options]
mode prove
multiclock on
depth 48
timeout $limit

[engines]
smtbmc yices

[script]
read_slang -j 1 --top ppi_sweep_ctrl $work/free/rtl/ppi_pkg.sv $work/free/rtl/ppi_sweep_ctrl.sv $work/free/rtl/ppi_sweep_engine.sv $work/free/rtl/ppi_clock_gate.sv $work/sg13g2_slgcp_1.sv
hierarchy -top ppi_sweep_ctrl
flatten
expose -input w:decay_allowed w:decay_running
expose w:decay_pending w:decay_start w:decay_amount w:interval_seen w:prescale w:interval_count
rename ppi_sweep_ctrl ppi_sweep_ctrl_free
hierarchy -top ppi_sweep_ctrl_free

read_slang -j 1 --top ppi_sweep_ctrl $work/gated/rtl/ppi_pkg.sv $work/gated/rtl/ppi_sweep_ctrl.sv $work/gated/rtl/ppi_sweep_engine.sv $work/gated/rtl/ppi_clock_gate.sv $work/sg13g2_slgcp_1.sv
flatten ppi_sweep_ctrl
expose -input ppi_sweep_ctrl/w:decay_allowed ppi_sweep_ctrl/w:decay_running
expose ppi_sweep_ctrl/w:decay_pending ppi_sweep_ctrl/w:decay_start ppi_sweep_ctrl/w:decay_amount ppi_sweep_ctrl/w:interval_seen ppi_sweep_ctrl/w:prescale ppi_sweep_ctrl/w:interval_count
rename ppi_sweep_ctrl ppi_sweep_ctrl_gated

read_verilog -formal $formal/formal_reset.v
read_slang -j 1 --top formal_timer $formal/formal_timer.sv
prep -top formal_timer
flatten
opt_clean
SBY

# prove, with a backstop in case the solver ignores the limit
echo "formal timer: proving ($mode, k-induction with yices, limit $limit s)"
started=$(date +%s)
timeout $((limit + 120)) "$sby" -f -d "$work/sby" "$work/formal_timer.sby" > "$work/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - started ))
status=
[ -f "$work/sby/status" ] && read -r status _ < "$work/sby/status"
grep -E 'summary: (engine|successful|counterexample|  failed)' "$work/sby.log" | sed 's/^SBY .*summary: /  /'
grep -q 'ERROR' "$work/sby.log" && grep 'ERROR' "$work/sby.log" | head -5 | sed 's/^/  /'

# judge the result
if [ "$mode" = prove ]; then
  if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$work/sby.log"; then
    echo "PASS formal-timer: gated timer equals the free-running copy, proved in $seconds s"
    exit 0
  fi
  fail "status ${status:-none}, sby exit $code after $seconds s, log $work/sby.log"
fi
if [ "$status" = FAIL ] && grep -q 'returned FAIL for basecase' "$work/sby.log"; then
  echo "PASS formal-timer mutant: the proof fails with a counterexample, as it must, in $seconds s (trace in $work/sby/engine_0)"
  exit 0
fi
fail "mutant not refuted: status ${status:-none}, sby exit $code after $seconds s, log $work/sby.log"
