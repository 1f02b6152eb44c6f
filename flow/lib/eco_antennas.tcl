# Antenna diodes on a routed ECO

# repair_antennas crashed in dbInst::getBBox on the release 1.3 ECO layout (80 nets over the limit after the
# whole top was routed again), in a fresh session too. So a diode goes beside each gate pin that
# check_antennas reports, on its net, and only the diodes move in legalizing; those nets are then routed
# again from a new global route, which keeps every other wire. Up to three rounds; fails if violations
# remain. Diodes are named PREFIX0, PREFIX1 and so on. Returns the number of diodes added.
proc eco_antenna_rounds {prefix report drc_report} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set diodes 0
  for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $report]} break
    # the nets and pins of each violation
    set pins {}
    set net_name ""
    set pin_name ""
    set in [open $report]
    while {[gets $in line] >= 0} {
      if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
      if {[string match *VIOLATED* $line]} { dict set pins [list $net_name $pin_name] 1 }
    }
    close $in
    if {![dict size $pins]} { error "eco: check_antennas reported violations but $report names no pin" }
    set nets {}
    set round_diodes {}
    foreach key [dict keys $pins] {
      lassign $key net_name pin_name
      set net [$block findNet $net_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$net eq "NULL" || $inst eq "NULL"} { error "eco: no net $net_name or pin $pin_name in the layout" }
      set diode [odb::dbInst_create $block $diode_master $prefix$diodes]
      incr diodes
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco: no pin $pin_name in the layout" }
      lassign [$iterm getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend round_diodes $diode
      dict set nets $net_name $net
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || $inst in $round_diodes} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: antenna round $round, [llength $round_diodes] diodes on [dict size $nets] nets"
    global_route -congestion_iterations 30 -allow_congestion
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
  }
  if {[check_antennas]} { error "eco: antenna violations remain after three rounds" }
  return $diodes
}
