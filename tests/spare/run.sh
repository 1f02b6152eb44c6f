#!/bin/bash
# Floorplan check on spare layouts and broken copies

set -euo pipefail
cd "$(dirname "$0")/../.."
work=${SPARE_TEST_BUILD:-build/spare-check}
bank_db=${BANK_SPARE_DB:-build/ppi_bank/results/ihp-sg13g2/ppi_bank/spare/6_final.odb}
top_db=${TOP_SPARE_DB:-build/ppi_top/results/ihp-sg13g2/ppi_top/spare/6_final.odb}
released_db=${BANK_RELEASED_DB:-build/ppi_bank/results/ihp-sg13g2/ppi_bank/eco/6_final.odb}
started=$SECONDS

# refuse missing layouts
missing=0
for db in "$bank_db" "$top_db" "$released_db"; do
  if [ ! -f "$db" ]; then
    echo "FAIL spare check test: no layout $db"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log "$work"/*.status

# start one check in the background
check() {
  local name=$1 level=$2 db=$3 spares=$4
  echo "spare check test: $name, $level from $db, CHECK_SPARES=$spares"
  (
    status=0
    CHECK_SPARES=$spares CHECK_LEVEL=$level CHECK_DB=$db \
      openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1 || status=$?
    echo $status > "$work/$name.status"
  ) &
}

failed=0

# expect a clean pass with the spare rules judged
expect_pass() {
  local name=$1 status
  status=$(cat "$work/$name.status")
  if [ "$status" = 0 ] && grep -qE "^check_floorplan: [0-9]+ checks, 0 failed" "$work/$name.log" \
      && grep -q "^PASS spare reach" "$work/$name.log"; then
    echo "spare check test: $name passes as expected ($(sed -n 's/^check_floorplan: \([0-9]* checks\).*/\1/p' "$work/$name.log"))"
  else
    echo "FAIL spare check test: $name should pass, exit $status"
    grep -E "^FAIL|rror" "$work/$name.log" | sed 's/^/  /' || true
    failed=1
  fi
}

# expect a non-zero exit and the given FAIL line
expect_fail() {
  local name=$1 pattern=$2 status
  status=$(cat "$work/$name.status")
  if [ "$status" != 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "spare check test: $name fails as expected, exit $status"
    grep -E "$pattern" "$work/$name.log" | sed 's/^/  /'
  else
    echo "FAIL spare check test: $name, exit $status, expected a line matching '$pattern'"
    grep -E "^FAIL|rror" "$work/$name.log" | sed 's/^/  /' || true
    failed=1
  fi
}

# check the good layouts and the released one while the broken copies are written
check bank_spare ppi_bank "$bank_db" 1
check top_spare ppi_top "$top_db" 1
check released ppi_bank "$released_db" 1
echo "spare check test: writing broken copies of $bank_db"
broken=0
BREAK_DB=$bank_db BREAK_DIR=$work openroad -no_splash -threads 1 -exit tests/spare/break_layout.tcl \
  > "$work/break_layout.log" 2>&1 || broken=1
grep -E "^break_layout:|rror" "$work/break_layout.log" | sed 's/^/  /' || true
wait
if [ $broken -ne 0 ]; then
  echo "FAIL spare check test: broken copies not written, see $work/break_layout.log"
  exit 1
fi
expect_pass bank_spare
expect_pass top_spare
expect_fail released "^FAIL [0-9]+ spare clusters, numbered 0 to [0-9]+ \(0 found\)"

# check the broken copies
check no_cluster ppi_bank "$work/no_cluster.odb" 1
check open_input ppi_bank "$work/open_input.odb" 1
check over_fanout ppi_bank "$work/over_fanout.odb" 1
check no_switch ppi_bank "$bank_db" ""
wait
expect_fail no_cluster "^FAIL [0-9]+ spare clusters, numbered 0 to [0-9]+ \([0-9]+ found\)"
expect_fail open_input "^FAIL spare inputs tied low by their own cluster's ties \([0-9]+ of [0-9]+, 1 open, 0 on other nets\)"
expect_fail over_fanout "^FAIL spare ties drive at most [0-9]+ inputs each \(largest [0-9]+, 1 over\)"
expect_fail no_switch "^FAIL no spare cells without CHECK_SPARES \([1-9][0-9]* found\)"

elapsed=$((SECONDS - started))
if [ $failed -eq 0 ]; then
  echo "PASS spare check test: 2 spare layouts pass, 5 broken inputs fail, in $elapsed s"
else
  echo "FAIL spare check test after $elapsed s"
  exit 1
fi
