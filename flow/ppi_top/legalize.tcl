# Legalization beside the partitions

# move cells off the partitions to the middle of their pins
# Each cell on a partition, a blockage or outside the core goes beside the placed cell nearest to the mean
# of the pins it connects, so that a detour runs through the spine or the strip rather than around a
# partition. Chains of such cells move in three rounds, since each round moves the pins of the next.
proc place_between_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  set stranded {}
  set spots {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    set blocked [expr {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]}]
    foreach box $obstacles {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set blocked 1 }
    }
    if {$blocked} {
      lappend stranded $inst
    } elseif {[incr count] % 8 == 0} {
      lappend spots [list $x $y]
    }
  }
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
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set best ""
      foreach spot $spots {
        set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$spot] }
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
    }
  }
  puts "legalize: [llength $stranded] cells moved off the partitions to the middle of their pins"
}

# move cells that lie outside the core beside the nearest placed cell
# The long-wire repair continues a wire's line to a buffer that was moved to the core's edge, and can put
# its own buffers beyond it.
proc place_inside_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set outside {}
  set spots {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
      lappend outside $inst
    } elseif {[incr count] % 8 == 0} {
      lappend spots [list $x $y]
    }
  }
  foreach inst $outside {
    lassign [$inst getLocation] x y
    set best ""
    foreach spot $spots {
      set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$spot] }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
  puts "legalize: [llength $outside] cells moved inside the core"
}
