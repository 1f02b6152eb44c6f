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

# Diodes beside the inputs of hardened partitions and SRAMs
# The partition's abstract states no antenna areas, and the own script own-antenna judges the gates inside the
# partitions and SRAMs of the GDS with a strict copy of the kit's deck, which counts a driver's diffusion only
# where the wires up to the layer judged join it. check_antennas passes such nets. The flow put a diode beside
# each partition input and each gate that a partition output drives (flow/lib/partition_antennas.tcl); an
# edit that moves such a pin to a new net, or removes the old logic with its net, leaves the pin without one,
# and a net routed again may climb where the old one did not. So each partition input, each gate that a
# partition output drives, and each SRAM input whose net spans at least MIN_SPAN um gets a diode at the pin
# unless one on its net already stands within RADIUS um. Clock nets (a dict of names) and nets driven by tie
# cells are left out. Diodes are named PREFIX0, PREFIX1 and so on, placed but not legalized. Returns the
# number of diodes added.
proc eco_macro_pin_diodes {prefix clock_nets min_span radius} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set sram [string match RM_IHPSG13_* [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm $net [expr {$sram ? $min_span : 0}]]
      } elseif {!$sram && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          if {[string match *antenna* [[[$load getInst] getMaster] getName]]} continue
          lappend pins [list $load $net 0]
        }
      }
    }
  }
  set counts {partition 0 sram 0 short 0 tie 0 present 0}
  foreach entry $pins {
    lassign $entry iterm net span
    set sram [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
    # the net's driver and span
    set tied 0
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
    if {$tied} { dict incr counts tie; continue }
    if {$span > 0 && ($x1 - $x0) + ($y1 - $y0) < $span * $units} { dict incr counts short; continue }
    lassign [$iterm getAvgXY] found px py
    if {!$found} { error "eco: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set present 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![string match *antenna* [[$other_inst getMaster] getName]]} continue
      lassign [$other_inst getLocation] dx dy
      if {abs($dx - $px) + abs($dy - $py) <= $radius * $units} { set present 1; break }
    }
    if {$present} { dict incr counts present; continue }
    set diode [odb::dbInst_create $block $diode_master $prefix$added]
    $diode setLocation $px $py
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
    dict incr counts [expr {$sram ? "sram" : "partition"}]
  }
  puts "eco: macro pin diodes: [dict get $counts partition] at partition pins, [dict get $counts sram] at SRAM inputs;\
    [dict get $counts present] pins had one, [dict get $counts short] SRAM nets span under $min_span um,\
    [dict get $counts tie] nets are tied"
  return $added
}

# the clock nets that flow/ppi_top/eco_fix.tcl listed, as a dict of names
proc eco_read_clock_nets {file} {
  set clock_nets {}
  set in [open $file]
  while {[gets $in name] >= 0} { dict set clock_nets $name 1 }
  close $in
  if {![dict size $clock_nets]} { error "eco: $file lists no clock net" }
  return $clock_nets
}

# eco_macro_pin_diodes on a routed database: the new diodes are legalized alone and their nets routed again
# from a new global route, which keeps every other wire. Returns the number of diodes added.
proc eco_macro_pin_diode_round {prefix clock_nets drc_report} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set added [eco_macro_pin_diodes $prefix $clock_nets 100 40]
  if {!$added} { return 0 }
  set nets {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
      }
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 30 -allow_congestion
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
  return $added
}

# a net's wire as a text: its length and the MD5 of its decoded paths, vias and points, or "none"
proc eco_wire_signature {net} {
  package require md5
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  # opcodes: 0 path, 1 junction, 4 point, 5 extended point, 6 block via, 7 tech via, 12 end
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 { lappend text L [[$decoder getLayer] getName] }
      4 { lappend text P [$decoder getPoint] }
      5 { lappend text E [$decoder getPoint_ext] }
      6 { lappend text B [[$decoder getVia] getName] }
      7 { lappend text V [[$decoder getTechVia] getName] }
      default { lappend text $op }
    }
  }
  return "[$wire length] [::md5::md5 -hex $text]"
}
