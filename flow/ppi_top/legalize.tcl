# Legalization beside the partitions

# placed cells to move others beside
# Every step-th placed standard cell that passes the filter gives a spot; the filter gets the cell's x and y.
proc placed_spots {step {filter {}}} {
  set spots {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    if {$filter ne "" && ![{*}$filter $x $y]} continue
    if {[incr count] % $step == 0} { lappend spots [list $x $y] }
  }
  return $spots
}

# move a cell onto the spot nearest a point, in database units
proc move_to_nearest {inst spots x y} {
  set best ""
  foreach spot $spots {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$spot] }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
}

# whether a point lies off the partitions, the hard blockages and the core's edge
proc free_spot {x y} {
  if {$x < [$::legalize_core xMin] || $y < [$::legalize_core yMin] || $x > [$::legalize_core xMax] || $y > [$::legalize_core yMax]} {
    return 0
  }
  foreach box $::legalize_obstacles {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
  }
  return 1
}

proc legalize_obstacles {} {
  set block [ord::get_db_block]
  set ::legalize_core [$block getCoreArea]
  set ::legalize_obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::legalize_obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend ::legalize_obstacles [$blockage getBBox] }
  }
}

# move cells off the partitions to the middle of their pins
# Each cell on a partition, a blockage or outside the core goes beside the placed cell nearest to the mean
# of the pins it connects, so that a detour runs through the spine or the strip rather than around a
# partition. Chains of such cells move in three rounds, since each round moves the pins of the next.
proc place_between_pins {} {
  set block [ord::get_db_block]
  legalize_obstacles
  set stranded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![free_spot {*}[$inst getLocation]]} { lappend stranded $inst }
  }
  set spots [placed_spots 8 free_spot]
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $stranded {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      move_to_nearest $inst $spots [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  puts "legalize: [llength $stranded] cells moved off the partitions to the middle of their pins"
}

# move cells that lie outside the core beside the nearest placed cell
# The long-wire repair continues a wire's line to a buffer that was moved to the core's edge, and can put
# its own buffers beyond it.
proc inside_core {x y} {
  expr {$x >= [$::legalize_core xMin] && $y >= [$::legalize_core yMin] && $x <= [$::legalize_core xMax] && $y <= [$::legalize_core yMax]}
}

proc place_inside_core {} {
  set block [ord::get_db_block]
  legalize_obstacles
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![inside_core {*}[$inst getLocation]]} { lappend outside $inst }
  }
  set spots [placed_spots 8 inside_core]
  foreach inst $outside {
    move_to_nearest $inst $spots {*}[$inst getLocation]
  }
  puts "legalize: [llength $outside] cells moved inside the core"
}
