# Clock tree procedures

# instance that drives a pin's net
proc driver_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [[$other getInst] getName] }
  }
  return ""
}

# mean arrival of a group of clock pins at the slow corner, in ns
proc group_arrival {pins clock} {
  set total 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrivals $clock slow] * 1e9}]
  }
  return [expr {$total / [llength $pins]}]
}

# clock gate, root mux or port that a clock pin's clock comes from
proc branch_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "port" }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_1 sg13g2_mux2_2}} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# insert a cell ahead of some loads of one net
proc insert_ahead {cell net loads name {location {}}} {
  set args [list -buffer_cell $cell -net $net -load_pins $loads -buffer_name $name -net_name $name]
  if {[llength $location]} { lappend args -location $location }
  insert_buffer {*}$args
  incr ::skew_inserted
}

# insert delay cells ahead of some loads for a given delay, counting at least 0.25 ns a cell at the slow
# corner so that a round stays short of the target
proc delay_ahead {loads delay prefix} {
  set count [expr {max(1, int($delay / 0.25))}]
  for {set index 0} {$index < $count} {incr index} {
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    insert_ahead sg13g2_dlygate4sd1_1 $net $loads ${prefix}_$::skew_inserted
  }
}


# join the clock pins that were held off the tree
proc join_held_pins {} {
  set block [ord::get_db_block]
  dict for {inst pin} $::skew_detached {
    lassign $pin term net
    [$inst findITerm $term] connect [$block findNet $net]
  }
}

# strong drivers at the roots
# The root muxes and the clock gates are small cells whose subtrees start far away (millimetres at the top, a
# macro gate's 0.1 pF net in the partition). Each gets a buf_16 right at its output, and each core gate's clock input moves from its leaf of the tree to the
# root driver, so that a gated branch spanning the die does not start a whole tree's depth late. The tree
# builder's own latency balancing for the gates then only delays the free registers, and is taken out.
proc drive_roots {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set balancing {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} { lappend balancing [$inst getName] }
  }
  if {[llength $balancing]} {
    remove_buffers {*}$balancing
  }
  puts "clock: [llength $balancing] latency balancing buffers removed"
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_clock_mux/u_cell $name] && ![string match *_gate/u_cell $name]} continue
    if {[string match *_gate/u_cell $name]} { dict set gates $name [branch_root [$inst findITerm CLK]] }
    set output [$inst findITerm [expr {[string match *_gate/u_cell $name] ? "GCLK" : "X"}]]
    set net [[$output getNet] getName]
    lassign [$inst getLocation] x y
    insert_ahead sg13g2_buf_16 $net [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
      clock_root_$::skew_inserted [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  dict for {gate mux} $gates {
    if {![string match *_clock_mux/u_cell $mux]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]] -filter "direction == input"] {
      set root_driver [get_full_name [get_cells -of_objects $load]]
    }
    set clock [[$block findInst $gate] findITerm CLK]
    $clock disconnect
    $clock connect [[[$block findInst $root_driver] findITerm X] getNet]
  }
  puts "clock: [dict size $gates] gates joined at their roots"
}

# repair long clock wires off the partitions
# Where the tree builder was told not to repair long wires, repair them here, and move every buffer that
# lands on a partition or a placement blockage beside the nearest placed cell.
proc repair_clock_wires {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  repair_clock_nets
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  proc covered {x y obstacles} {
    foreach box $obstacles {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
  }
  set stranded {}
  set spots {}
  set sampled 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    if {[covered $x $y $obstacles]} {
      lappend stranded $inst
    } elseif {[incr sampled] <= 4000 || $sampled % 10 == 0} {
      lappend spots [list $x $y]
    }
  }
  set moved 0
  foreach inst $stranded {
    lassign [$inst getLocation] x y
    set best ""
    foreach spot $spots {
      set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$spot] }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "clock: $moved clock buffers moved off the partitions"
}

# drive the held macro pins
# The held macro pins of each group get a strong driver for each row of macros on one net, placed between
# its pins, so that the gate output drives only the driver.
proc drive_macro_groups {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  source constraints/skew_schedule.tcl
  set ::skew_groups {}
  dict for {group entry} $skew_schedule {
    if {[dict get $entry level] ne $::env(DESIGN_NAME) || [dict get $entry offset_ns] >= 0} continue
    set pins {}
    foreach pin [get_pins -quiet [dict get $entry sinks]] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
    }
    if {![llength $pins]} continue
    set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set rows {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend rows [list [expr {$y > $middle}] $net] [list $pin $x $y]
    }
    set drivers {}
    dict for {key members} $rows {
      lassign $key row net
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      set y [expr {$y + ($row ? -20 : 20) * $units}]
      set loads [lmap member $members {lindex $member 0}]
      insert_ahead sg13g2_buf_8 $net $loads skew_${group}_driver_$::skew_inserted \
        [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      lappend drivers [driver_of [lindex $loads 0]]
    }
    dict set ::skew_groups $group [list $pins $drivers]
  }
}

# trim the partition clock pins
# Each partition pin gets a driver beside it and delay cells ahead of that driver until the pin's arrival
# plus the partition's own insertion lies within 0.15 ns of the top's mean register arrival.
proc trim_partition_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set insertion $::env(PARTITION_INSERTION_NS)
  foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_ahead sg13g2_buf_8 [get_full_name [get_nets -of_objects $pin]] [list $pin] skew_${cell}_driver_$::skew_inserted \
      [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set input [get_pins [driver_of $pin]/A]
    estimate_parasitics -placement
    for {set round 0} {$round < 16} {incr round} {
      set means [lindex [::clock_arrival::measure core_clk] 2]
      set offset [expr {[group_arrival [list $pin] core_clk] + $insertion - [dict get $means slow] * 1e9}]
      puts [format "skew: %s round %d, partition registers %.3f ns from the top's mean" $cell $round $offset]
      if {$offset >= -0.15} break
      delay_ahead [list $input] [expr {-$offset}] skew_$cell
      estimate_parasitics -placement
    }
  }
}

# trim the macro offsets
# A macro group that is too early gets delay cells ahead of each of its drivers until it lies within 0.1 ns
# of its offset. Register groups are only reported.
proc trim_macro_groups {} {
  source constraints/skew_schedule.tcl
  dict for {group placed} $::skew_groups {
    lassign $placed pins drivers
    set entry [dict get $skew_schedule $group]
    set target [dict get $entry offset_ns]
    for {set round 0} {$round < 8} {incr round} {
      set means [lindex [::clock_arrival::measure [dict get $entry clock]] 2]
      set offset [expr {[group_arrival $pins [dict get $entry clock]] - [dict get $means slow] * 1e9}]
      puts [format "skew: %s round %d offset %.3f ns, planned %.3f" $group $round $offset $target]
      if {$offset >= $target - 0.1} break
      foreach driver $drivers {
        delay_ahead [list [get_pins $driver/A]] [expr {$target - $offset}] skew_${group}_delay
      }
      estimate_parasitics -placement
    }
  }
}

# repair setup and hold on the built tree
proc repair_on_tree {} {
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  global_connect
  check_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
