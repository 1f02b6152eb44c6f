#!/bin/sh
# Kit cell models from Liberty

# Usage: tests/scan_shift/kit_cells.sh OUTPUT.v
# Writes one module for each cell of the typical library, with its function and no delay, then the clock gate.
set -e
here=$(dirname "$0")
output=$1
[ -n "$output" ] || { echo "usage: $0 OUTPUT.v"; exit 1; }
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -r "$library" ] || { echo "kit_cells: no library at $library"; exit 1; }

# translate the library
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $library; proc; opt_clean; write_verilog -noattr $output.cells"

# add the clock gate, which the translation leaves out
if grep -q "^module sg13g2_slgcp_1" "$output.cells"; then
  echo "kit_cells: the translation now has the clock gate, drop the own model"
  exit 1
fi
cat "$output.cells" "$here/sg13g2_slgcp_1.v" > "$output"
rm -f "$output.cells"
echo "kit_cells: $(grep -c '^module' "$output") cell models in $output"
