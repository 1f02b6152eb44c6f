# Routed ECO procedures

# list the pins of each signal net with the place and master of each instance
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# record the nets and places before the edits, and open the global routing
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_before [net_signatures $block]
  set ::eco_placed {}
  foreach inst [$block getInsts] {
    dict set ::eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
}

# legalize, route and fill the edits, and write the variant's fill stage
proc eco_finish {work_home base variant} {
  set block [ord::get_db_block]
  set before $::eco_before
  set placed_before $::eco_placed

  # legalize the new and resized cells
  # Every cell that kept its place and master is locked, so that only the edited cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[dict get $placed_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # drop the wires of every edited net
  set destroyed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
  puts "eco: $destroyed nets to route again"

  # route the edits
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $work_home/reports/ihp-sg13g2/[$block getName]/$::env(FLOW_VARIANT)/5_route_drc.rpt

  # repair antennas on the rerouted nets
  if {[check_antennas] && [repair_antennas]} {
    detailed_route -droute_end_iter 64 -verbose 1
    check_antennas
  }

  # fill and connect
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_placement

  # write the variant's fill stage
  write_db $variant/6_1_fill.odb
  file copy -force $base/6_1_fill.sdc $variant/6_1_fill.sdc

}

# estimate the nets at some new cells
# The sign-off parasitics stay on every other net. A new cell takes the hierarchy of the loads it drives, so
# the names are matched at every level.
proc estimate_cells {pattern} {
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
      est::estimate_parasitic_net $net
    }
  }
}

# buffer the RAM outputs over a load at their pins
# The RAMs' Liberty allows 64 fF on a read data pin. Every RAM output above the load at the slow corner gets
# a buf_4 beside its pin, offset by shift microns across the pin row, so that the RAM drives only that
# buffer. Partitions are left alone. Returns the count.
proc buffer_ram_outputs {prefix limit shift} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set slow [sta::find_scene slow]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ppi_bank"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[[get_nets [$net getName]] capacitance $slow max] < $limit} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${prefix}_$buffered \
        -net_name ${prefix}_net_$buffered -location [list [expr {$x / double($units)}] [expr {$y / double($units) + $shift}]]
      incr buffered
    }
  }
  puts "eco: $buffered RAM outputs buffered"
  return $buffered
}

# split the clock buffers over the fanout limit
# A tree buffer that drives more than the Liberty's eight loads gets a buf_16 for each group of up to eight
# loads, taken in order along the longer side of their box, at the group's middle. Loads whose pin matches
# the pattern stay on the buffer. Returns the count.
proc split_clock_fanout {kept} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    if {$count <= 8} continue
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[string match $kept [get_full_name $pin]]} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list $x $y $pin]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($units)}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($units)}]
      insert_buffer -load_pins [lmap load $group {lindex $load 2}] -buffer_cell sg13g2_buf_16 \
        -buffer_name clock_split_$split -net_name clock_split_$split -location [list $x $y]
      incr split
    }
  }
  puts "eco: $split clock load groups buffered"
  return $split
}
