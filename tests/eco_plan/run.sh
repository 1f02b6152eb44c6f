#!/bin/sh
# ECO plan and check on small netlists
#
# Two netlists of one register differ only where 128 inputs are all 1. Random values never meet that case,
# so a plan that trusted them takes the old AND gate for the new input and keeps the register as it is (the
# plan of release 1.3's first ECO attempts, which compared by random values only, listed no endpoint here).
# flow/lib/eco_plan.py must prove its equalities and make the register's input an endpoint, and its --check
# mode must fail on the pair and pass on a netlist compared with itself.

set -e
cd "$(dirname "$0")/../.."
work=${ECO_PLAN_TEST_BUILD:-build/eco-plan-test}
python=${PYTHON:-python3}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
rm -rf "$work"
mkdir -p "$work"

# synthesize one variant of the register's input
synth() {
  name=$1 next=$2
  cat > "$work/$name.sv" <<RTL
module ppi_top (input logic clk, input logic rst_n, input logic a, input logic b, input logic [127:0] wide, output logic q);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else q <= $next;
endmodule
RTL
  yosys -q -l "$work/$name.log" -p "read_verilog -sv $work/$name.sv; synth -top ppi_top -flatten; rename -wire -suffix _reg t:*DFF*; \
    dfflibmap -liberty $lib; abc -liberty $lib; opt_clean; hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; \
    write_verilog -noattr $work/$name.v"
}
synth old "a & b"
synth new "(a & b) ^ (&wide)"

failed=0
# the plan makes the register's input an endpoint
if ! "$python" flow/lib/eco_plan.py "$work/old.v" "$work/new.v" "$work/plan.tcl" --lib "$lib" --work "$work/plan" \
    > "$work/plan.log" 2>&1; then
  echo "eco plan test: FAIL, the plan did not run, see $work/plan.log"
  failed=1
elif ! grep -q "^eco plan: endpoint q\S*/D " "$work/plan.log"; then
  echo "eco plan test: FAIL, the plan kept the register's input that differs only on all 128 inputs high"
  failed=1
else
  echo "eco plan test: the plan changes the register's input ($(grep "endpoints change" "$work/plan.log" | sed 's/^eco plan: //'))"
fi
# the check fails on the pair
if "$python" flow/lib/eco_plan.py --check "$work/old.v" "$work/new.v" --lib "$lib" --work "$work/check_bad" \
    > "$work/check_bad.log" 2>&1; then
  echo "eco plan test: FAIL, --check passed two netlists that differ"
  failed=1
elif ! grep -q "^eco check: not proved equal q\S*/D" "$work/check_bad.log"; then
  echo "eco plan test: FAIL, --check failed without naming the register's input, see $work/check_bad.log"
  failed=1
else
  echo "eco plan test: --check fails on the two netlists"
fi
# the check passes on one netlist against itself
if ! "$python" flow/lib/eco_plan.py --check "$work/new.v" "$work/new.v" --lib "$lib" --work "$work/check_good" \
    > "$work/check_good.log" 2>&1; then
  echo "eco plan test: FAIL, --check failed on a netlist compared with itself, see $work/check_good.log"
  failed=1
else
  echo "eco plan test: --check passes a netlist compared with itself"
fi
if [ "$failed" -ne 0 ]; then
  echo "eco plan test: 0 passed, 1 failed"
  exit 1
fi
echo "eco plan test: 3 passed, 0 failed"
