#!/usr/bin/env bash
# Write-back bound assertion against a delayed write-back

# Usage: tests/bank/write_back_mutant.sh   (MUTANT_BUILD=dir, default build/write_back_mutant)
# Passes only if the combining buffer's write-back assertion fires on the mutant.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUTANT_BUILD:-$root/build/write_back_mutant}
rtl=$build/rtl
combine=$rtl/ppi_bank_combine.sv
mkdir -p "$build"

# copy the RTL
rm -rf "$rtl"
cp -r "$root/rtl" "$rtl"
echo "mutant: RTL copied to $rtl"

# Offer write-backs only in one cycle of every eight. A hit then waits up to
# seven more cycles for its macro write, past the bound of 8.
sed -i \
  -e '/^  \/\/ pick one write-back, round robin over entries/i\
  logic [2:0] write_phase;\
\
  always_ff @(posedge clk) begin\
    write_phase <= write_phase + 3'"'"'d1;\
  end\
' \
  -e 's/^\(      write_candidate\[i\] = entry_allocated\[i\] & entry_open\[i\] & entry_dirty\[i\]\)$/\1 \& (write_phase == 3'"'"'d0)/' \
  "$combine"
changed=$(diff "$root/rtl/ppi_bank_combine.sv" "$combine" | grep -c '^>' || true)
grep -q "entry_dirty\[i\] & (write_phase == 3'd0)" "$combine" \
  || { echo "FAIL write_back_mutant: the mutant did not apply"; exit 1; }
echo "mutant: write-back candidates held to one cycle in eight ($changed lines new or changed in ppi_bank_combine.sv)"
diff "$root/rtl/ppi_bank_combine.sv" "$combine" | sed 's/^/  /' || true

# run the unit testbench at the partition's entry count
echo "mutant: running the bank unit testbench on the mutant"
status=0
BANK_RTL=$rtl BANK_BUILD=$build/bench ENTRIES=${ENTRIES:-10} "$root/tests/bank/run.sh" > "$build/run.log" 2>&1 || status=$?
echo "mutant: unit testbench exit status $status, log $build/run.log"

# judge by the assertion's own message
if grep -q "write-back bound:" "$build/run.log"; then
  grep -m 3 -B1 "write-back bound:" "$build/run.log" | sed 's/^/  /'
  echo "PASS write_back_mutant: the write-back assertion fired on the mutant"
else
  tail -n 20 "$build/run.log" | sed 's/^/  /'
  echo "FAIL write_back_mutant: the write-back assertion did not fire"
  exit 1
fi
