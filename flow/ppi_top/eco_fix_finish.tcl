# Release 1.3 functional ECO of the top level, timing and electrical repair, antennas, fill and names

# Run by make ppi_top-fix-run on the routed edit after the fanout split (flow/ppi_top/eco_fix_split.tcl) and the
# first antenna rounds (flow/ppi_top/eco_fix_antennas.tcl), in a session of its own, with the sign-off
# extraction of that layout in REPAIR_PARASITICS. The edit's own repair works from placement
# estimates, and after the whole top was routed again sign-off read setup 1.5 ns worse on a copied path
# (-1.272 ns against +0.270 estimated) and fast hold 0.16 ns worse. Here the repair reads the sign-off
# parasitics of the routed layout. It may buffer any net and size any cell, but every release 1.2 cell keeps
# its place. The touched nets are routed again from a new global route, which keeps every other wire.
set work_home $::env(WORK_HOME)
set base $::env(FIX_BASE)
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set work $::env(FIX_WORK)
set parasitics $::env(REPAIR_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank_views $::env(BANK_VIEWS)
set_thread_count $::env(NUM_CORES)

# the sign-off corners
define_corners slow fast typ
foreach {corner std sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$std.lib
  read_liberty -corner $corner $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
  read_liberty -corner $corner $bank_views/ppi_bank_$corner.lib
}
read_db $work/antennas.odb
foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  if {![file exists $parasitics/$spef.spef]} { error "eco: no sign-off parasitics $parasitics/$spef.spef" }
  read_spef -corner $corner $parasitics/$spef.spef
}
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::ppi_mode flow
source constraints/ppi_top.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source flow/lib/eco_procs.tcl
source flow/lib/eco_antennas.tcl
source $work/renames.tcl

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: worst slack %s, %s corner: setup %+.3f ns, hold %+.3f ns" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# the release 1.2 cells, as the edit found them
set released {}
set in [open $work/released.txt]
while {[gets $in name] >= 0} { dict set released $name 1 }
close $in

report_slack before
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# The margins allow for the nets that the new route changes and for the diodes that they may need.
set ::eco_before [net_signatures $block]
set ::eco_placed {}
foreach inst [$block getInsts] {
  dict set ::eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.06 -skip_pin_swap -skip_gate_cloning
repair_design -slew_margin 10 -cap_margin 10
report_slack "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $::eco_placed [$inst getName]]} continue
  incr added
}
# A release 1.2 cell that the repair resized keeps its new size only where it fits in place; otherwise it
# takes its old master back. Legalizing moves only the ECO's cells.
proc overlaps {block inst} {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} { return 1 }
  }
  return 0
}
set resized 0
set reverted 0
dict for {name entry} $::eco_placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: the repair removed $name" }
  set old_master [lindex $entry 1]
  if {[[$inst getMaster] getName] eq $old_master} continue
  if {[dict exists $released $name] && [overlaps $block $inst]} {
    puts "eco: repair kept $name at $old_master, as [[$inst getMaster] getName] does not fit in place"
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    incr reverted
    continue
  }
  puts "eco: repair resized $name from $old_master to [[$inst getMaster] getName]"
  incr resized
}
if {$reverted} { report_slack "after taking back sizes that do not fit" }

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_placed $name]} continue
  if {![dict exists $released $name] &&
      [dict get $::eco_placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach name [dict keys $released] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex [dict get $::eco_placed $name] 0] ne [$inst getLocation]} {
    error "eco: legalizing moved release 1.2 cell $name"
  }
}

# route the touched nets again
set new_nets 0
set routed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
  if {![dict exists $::eco_before $name]} { incr new_nets }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr routed
}
puts "eco: repair: $added cells added, $resized cells resized, $new_nets nets added, $routed nets routed again"
if {$routed} {
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 30 -allow_congestion
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt
}

# antennas of the nets that the repair routed again
set diodes [eco_antenna_rounds eco_fix_repair_diode_ $work/antenna_repair.rpt \
  $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt]
puts "eco: $diodes antenna diodes added"
report_slack final

# fill and connect
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# take the new netlist's register names
# Synthesis names a flop by its kind, so a register that lost its reset has a new name. Names change no
# wire, so they come last.
foreach rename $plan_renames {
  lassign $rename old new
  set inst [$block findInst $old]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $old]] }
  if {$inst eq "NULL"} { error "eco: no register $old to rename" }
  if {[$inst getName] ne $old} { set new [string map {[ \\[ ] \\]} $new] }
  $inst rename $new
  puts "eco: renamed $old to $new"
}

# prove the finished netlist equal to the new one, as after the edit
write_verilog $work/finished.v
exec $::env(PYTHON) flow/lib/eco_plan.py --check $work/finished.v $::env(FIX_NETLIST) \
  --lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  --lib $::env(BANK_VIEWS)/ppi_bank_typ.lib --work $work/check_finish >@ stdout 2>@ stderr

# write the variant's fill stage
write_db $variant/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $variant/6_1_fill.sdc
puts "eco: wrote $variant/6_1_fill.odb"
