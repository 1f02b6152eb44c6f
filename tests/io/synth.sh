#!/usr/bin/env bash
# Elaborate and synthesize ppi_top with the partitions as black boxes, and count cells per unit
set -eu
cd "$(dirname "$0")/../.."

out=build/io/synth
mkdir -p "$out"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# every source, the partition's too, though it stays a black box
sources=$(ls rtl/*.sv | grep -v -e ppi_pkg.sv)

cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang -j ${THREADS:-2} --keep-hierarchy --top ppi_top --blackboxed-module ppi_bank -- rtl/ppi_pkg.sv $(echo $sources)
hierarchy -check -top ppi_top
synth -top ppi_top
tee -o $out/stat.txt stat
YOSYS

echo "synth: yosys on ppi_top, log in $out/yosys.log"
yosys -q -l "$out/yosys.log" -s "$out/synth.ys"
echo "synth: generic cells per unit of ppi_top (partitions are black boxes)"
awk '/^=== /{module=$2}
     /^ +[0-9]+ cells$/ && module != "" {
       split(module, name, "$"); count = split(name[2], path, ".")
       unit = (count >= 2) ? path[2] : "ppi_top own"
       if (module != "design") cells[unit] += $1
       module = ""
     }
     /^ +[0-9]+ cells$/ && module == "" {total = $1}
     END {for (unit in cells) printf "  %-18s %6d\n", unit, cells[unit]; printf "  %-18s %6d\n", "total", total}' \
  "$out/stat.txt" | sort -k2 -n -r
