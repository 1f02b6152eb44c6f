# Hold buffer share of the cell area

# take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# find the netlists
# They come from the sign-off folders (BANK_DIR, TOP_DIR) unless BANK_NETLIST or TOP_NETLIST name a file.
set limit_pct 10.0
set bank_netlist [setting BANK_NETLIST [setting BANK_DIR build/signoff/ppi_bank]/layout/final.v]
set top_netlist [setting TOP_NETLIST [setting TOP_DIR build/signoff/ppi_top]/layout/final.v]
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# read the libraries
read_liberty $library
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${master}_typ_1p20V_25C.lib
}
set areas {}
foreach cell [get_lib_cells */sg13g2_*] {
  set name [get_name $cell]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  dict set areas $name [get_property $cell area]
}

# sum the standard cells of one level
# Hold repair names each cell that it inserts hold<N>, under the module path of the net that it splits, and a
# later resize keeps the name. Cells under a partition instance belong to the partition's own figure.
proc level_areas {level} {
  set cells 0.0
  set hold 0.0
  set count 0
  set masters {}
  foreach inst [get_cells -hierarchical -quiet *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [get_full_name $inst]
    if {[string match u_bank*/* $name]} continue
    set master [get_property $inst ref_name]
    if {![dict exists $::areas $master]} continue
    set area [dict get $::areas $master]
    set cells [expr {$cells + $area}]
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
      set hold [expr {$hold + $area}]
      incr count
      dict incr masters $master
    }
  }
  puts [format "hold_buffers: %s %d hold cells (%s), %.1f um2 of %.1f um2 of standard cells" \
    $level $count [join [lmap {master number} $masters {string cat $number " " $master}] ", "] $hold $cells]
  return [list $hold $cells]
}

# give a share in percent
proc share {hold cells} { expr {$cells > 0 ? 100.0 * $hold / $cells : 100.0} }

# measure the partition alone
set failed 0
set figures {}
if {![file readable $bank_netlist]} {
  puts "FAIL hold_buffers: no partition netlist at $bank_netlist"
  exit 1
}
puts "hold_buffers: partition netlist $bank_netlist"
read_verilog $bank_netlist
link_design ppi_bank
lassign [level_areas ppi_bank] bank_hold bank_cells
set bank_share [share $bank_hold $bank_cells]
set verdict [expr {$bank_share < $limit_pct ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "%s hold_buffers ppi_bank: %.2f%% of the cell area (limit under %.0f%%)" $verdict $bank_share $limit_pct]
lappend figures [format "ppi_bank %.2f%%" $bank_share]

# measure the top and the whole chip
if {![file readable $top_netlist]} {
  puts "FAIL hold_buffers: no top netlist at $top_netlist, so the top and the chip are not measured"
  exit 1
}
puts "hold_buffers: top netlist $top_netlist"
read_verilog $top_netlist
link_design ppi_top
lassign [level_areas ppi_top] top_hold top_cells
set top_share [share $top_hold $top_cells]
set chip_share [share [expr {$top_hold + 4 * $bank_hold}] [expr {$top_cells + 4 * $bank_cells}]]
foreach {level value} [list ppi_top $top_share chip $chip_share] {
  set verdict [expr {$value < $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s hold_buffers %s: %.2f%% of the cell area (limit under %.0f%%)" $verdict $level $value $limit_pct]
  lappend figures [format "%s %.2f%%" $level $value]
}
puts "[expr {$failed ? "FAIL" : "PASS"}] hold_buffers: [join $figures ", "]"
exit $failed
