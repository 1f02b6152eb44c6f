# Release 1.3 functional ECO of the top level, one round of timing and electrical repair

# Run by make ppi_top-fix-run twice, each time in a session of its own: on the routed edit after the fanout
# split (flow/ppi_top/eco_fix_split.tcl) and the first antenna rounds (flow/ppi_top/eco_fix_antennas.tcl), and
# then on the first round's result. REPAIR_IN names the database, REPAIR_PARASITICS its sign-off extraction,
# and the round writes REPAIR_OUT. The edit's own repair works from placement estimates, and after the whole
# top was routed again sign-off read setup 1.5 ns worse on a copied path (-1.272 ns against +0.270
# estimated) and fast hold 0.16 ns worse. Here the repair reads the sign-off parasitics of the routed
# layout. It may buffer any net and size any cell, but every release 1.2 cell keeps its place. The touched
# nets are routed again from a new global route, which keeps every other wire, and get antenna diodes. One
# round, repaired to +0.190 ns setup on its own reading, came out at -0.159 ns at sign-off once its nets
# were routed; hence a second round on a new extraction.
set work_home $::env(WORK_HOME)
set work $::env(FIX_WORK)
set round $::env(REPAIR_ROUND)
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
read_db $::env(REPAIR_IN)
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
# The margins allow for the nets that the new route changes and for the diodes that they may need: with a
# setup margin of 0.15 ns a round came out 0.35 ns short of its own reading at sign-off.
set ::eco_before [net_signatures $block]
set ::eco_placed {}
foreach inst [$block getInsts] {
  dict set ::eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# With REPAIR_LIMITS_ONLY set, the round runs only the limit passes below: the last round, after the second
# repair left one of its own buffers 28% over the capacitance limit once its net was routed.
if {![info exists ::env(REPAIR_LIMITS_ONLY)]} {
  repair_design -slew_margin 10 -cap_margin 10
  # Release 1.2 cells are dont_touch for the setup repair: it sized buffers of the fetch that then had no room
  # in place, and taking those sizes back cost each round of the eighth attempt 0.25 to 0.38 ns.
  set touch_locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend touch_locked $inst
  }
  repair_timing -setup -setup_margin 0.4 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  foreach inst $touch_locked { $inst setDoNotTouch 0 }
  repair_timing -hold -hold_margin 0.06 -skip_pin_swap -skip_gate_cloning
  repair_design -slew_margin 10 -cap_margin 10
}
report_slack "after the repair"

# repair_design judges nets by the estimator's parasitics and, with none, by wire load models (EST-0027), so
# it does not see the slew and capacitance that the sign-off parasitics show. Estimating every net from the
# placement and reading the sign-off parasitics over the estimates made it act, but took the setup slack of
# this round from +0.414 to -1.282 ns on its own reading, so it is not done.

# Each ECO driver still over a slew or capacitance limit then takes the next drive strength of its kind, up
# to three passes; one with none (nand3 and nand4 come in one size) is listed and left. The limits are
# tightened by 10% for the passes, since the diodes and new routes that follow add load: two repair
# buffers came out 14% over the capacitance limit at sign-off after a round that met the limit on its own
# reading. A release 1.2 driver is listed and left.
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set drivers {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    # the report drops the escapes that the database keeps on brackets inside the hierarchy
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance $inst_name from the line '$line'" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal]} {
      set iterm ""
      foreach other [[[$inst findITerm $pin_name] getNet] getITerms] {
        if {[$other isOutputSignal]} { set iterm $other }
      }
      if {$iterm eq ""} continue
    }
    dict set drivers [[$iterm getInst] getName] 1
  }
  close $in
  return [dict keys $drivers]
}
set_max_transition 2.25 [current_design]
set_max_capacitance 0.27 [current_design]
set dont_use [dict create {*}[concat {*}[lmap name $::env(DONT_USE_CELLS) {list $name 1}]]]
for {set pass 0} {$pass < 3} {incr pass} {
  set upsized 0
  foreach name [limit_violators $work/limits_${round}_$pass.rpt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: no instance $name for a limit, left"
      continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $released $name]} {
      puts "eco: release 1.2 driver $name ($master) is over a limit and is left"
      continue
    }
    if {![regexp {^(.*)_(\d+)$} $master -> kind size]} {
      puts "eco: $name ($master) is over a limit and is left"
      continue
    }
    set next ""
    foreach candidate [[ord::get_db] getLibs] {
      foreach other [$candidate getMasters] {
        set other_name [$other getName]
        if {[dict exists $dont_use $other_name] || ![regexp {^(.*)_(\d+)$} $other_name -> other_kind other_size]
            || $other_kind ne $kind} continue
        if {$other_size > $size && ($next eq "" || $other_size < [lindex $next 1])} { set next [list $other $other_size] }
      }
    }
    if {$next ne ""} {
      $inst swapMaster [lindex $next 0]
      puts "eco: upsized $name from $master to [[lindex $next 0] getName] for a slew or capacitance limit"
      incr upsized
      continue
    }
    puts "eco: $name ($master) is over a limit and has no larger size, left"
    continue
  }
  if {!$upsized} break
}
report_slack "after the upsizing"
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
puts "eco: repair round $round: $added cells added, $resized cells resized, $new_nets nets added, $routed nets routed again"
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

# antennas of the nets that the repair routed again, first beside partition and SRAM pins that the repair
# moved to new nets
set pin_diodes [eco_macro_pin_diode_round eco_fix_repair${round}_pin_diode_ [eco_read_clock_nets $work/clock_nets.txt] \
  $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt]
puts "eco: repair round $round: $pin_diodes diodes beside partition and SRAM pins"
set diodes [eco_antenna_rounds eco_fix_repair${round}_diode_ $work/antenna_repair$round.rpt \
  $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt]
puts "eco: repair round $round: $diodes antenna diodes added"

write_db $::env(REPAIR_OUT)
puts "eco: wrote $::env(REPAIR_OUT)"
