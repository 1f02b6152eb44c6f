# Spare cell procedures: register query, cluster cover, site query, placement and tie-off
#
# All coordinates are database units. The ECO (flow/lib/spare_eco.tcl) and the own floorplan check
# (scripts/check_floorplan.tcl) both source this file, so that the cover and the reach are computed one way.

# registers of the level: every flip-flop or latch that is not a spare, as {name x y} at the cell's centre
proc spare_registers {block prefix} {
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(sdf|df|dll|dlh)} $master]} continue
    if {[string match ${prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $registers
}

# greedy cover: pick candidate clusters until every register lies within radius of a picked one's centre
# Each candidate is {centre packing box}. Each step takes the candidate that covers the most registers not
# yet covered (the earliest in the list on a tie), then drops every candidate whose box overlaps the picked
# one's, so that the packings left stay valid. Counts only fall, so a candidate is recounted only when it
# comes to the head of the order (lazy greedy). The result repeats exactly for the same layout.
proc spare_cover {registers candidates radius} {
  set bin_size $radius
  set r2 [expr {double($radius) * $radius}]
  set bins [dict create]
  set index 0
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $index
    lappend xs $x
    lappend ys $y
    incr index
  }
  # the registers that each candidate covers
  set covers {}
  foreach candidate $candidates {
    lassign [lindex $candidate 0] cx cy
    set bx [expr {$cx / $bin_size}]
    set by [expr {$cy / $bin_size}]
    set list {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {![dict exists $bins $key]} continue
        foreach k [dict get $bins $key] {
          set dx [expr {double([lindex $xs $k] - $cx)}]
          set dy [expr {double([lindex $ys $k] - $cy)}]
          if {$dx * $dx + $dy * $dy <= $r2} { lappend list $k }
        }
      }
    }
    lappend covers $list
  }
  set covered [lrepeat [llength $registers] 0]
  set left [llength $registers]
  set alive [lrepeat [llength $candidates] 1]
  # order: {count index}, by count down and index up (lsort is stable)
  set order {}
  for {set c 0} {$c < [llength $candidates]} {incr c} {
    lappend order [list [llength [lindex $covers $c]] $c]
  }
  set picked {}
  while {$left > 0} {
    set order [lsort -integer -index 1 $order]
    set order [lsort -decreasing -integer -index 0 $order]
    set best -1
    while {[llength $order]} {
      lassign [lindex $order 0] stale c
      set order [lrange $order 1 end]
      if {![lindex $alive $c]} continue
      set count 0
      foreach k [lindex $covers $c] { if {![lindex $covered $k]} { incr count } }
      if {$count == 0} continue
      set next [expr {[llength $order] ? [lindex $order 0 0] : 0}]
      if {$count >= $next} {
        set best $c
        break
      }
      # recounted below the next one: back into the order
      set position 0
      while {$position < [llength $order] && [lindex $order $position 0] > $count} { incr position }
      set order [linsert $order $position [list $count $c]]
    }
    if {$best < 0} { error "spare_cover: $left registers lie beyond every candidate's reach" }
    foreach k [lindex $covers $best] {
      if {![lindex $covered $k]} {
        lset covered $k 1
        incr left -1
      }
    }
    lappend picked [lindex $candidates $best]
    lassign [lindex $candidates $best 2] px0 py0 px1 py1
    for {set c 0} {$c < [llength $candidates]} {incr c} {
      if {![lindex $alive $c]} continue
      lassign [lindex $candidates $c 2] x0 y0 x1 y1
      if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} { lset alive $c 0 }
    }
  }
  return $picked
}

# row segments by their lower edge: y -> list of {x0 x1 orient site_width}
# Segments stop two sites short of the core's side edges. A cell on the edge site draws metal 0.145 um
# outside the core, which widens the partition's abstract over the strip that the top was routed against.
proc spare_rows {block} {
  set core [$block getCoreArea]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    set x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    set x [expr {max($x, [$core xMin] + 2 * $site)}]
    set x1 [expr {min($x1, [$core xMax] - 2 * $site)}]
    if {$x < $x1} { dict lappend rows $y [list $x $x1 [$row getOrient] $site] }
  }
  return $rows
}

# occupied intervals by row: y -> list of {x0 x1}, from every placed instance that is not a filler, and from
# hard placement blockages and macros over each row that they cross
proc spare_occupied {block rows} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set occupied [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    foreach y [dict keys $rows] {
      if {$y + $height <= [$box yMin] || $y >= [$box yMax]} continue
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  return $occupied
}

# free intervals of a row inside x0..x1: the row's segments there, less what occupies them
proc spare_free {rows occupied y x0 x1} {
  set free {}
  foreach segment [dict get $rows $y] {
    lassign $segment sx0 sx1
    set a [expr {max($sx0, $x0)}]
    set b [expr {min($sx1, $x1)}]
    if {$a < $b} { lappend free [list $a $b] }
  }
  if {![dict exists $occupied $y]} { return $free }
  foreach interval [dict get $occupied $y] {
    lassign $interval ox0 ox1
    set next {}
    foreach piece $free {
      lassign $piece a b
      if {$ox1 <= $a || $b <= $ox0} {
        lappend next $piece
        continue
      }
      if {$a < $ox0} { lappend next [list $a $ox0] }
      if {$ox1 < $b} { lappend next [list $ox1 $b] }
    }
    set free $next
  }
  return $free
}

# pack cells, widest first, into the free sites of a box: each cell takes the first gap, row by row from the
# bottom and left to right, that holds it on the row's site grid. Returns {name master x y orient} for each
# cell, or an empty list when the box cannot hold them all.
proc spare_pack {rows occupied ys first nrows x0 x1 cells} {
  set db [ord::get_db]
  set gaps {}
  for {set r $first} {$r < $first + $nrows} {incr r} {
    set y [lindex $ys $r]
    foreach piece [spare_free $rows $occupied $y $x0 $x1] {
      lassign $piece a b
      # the segment that holds the gap gives the site grid and the orientation
      foreach segment [dict get $rows $y] {
        lassign $segment sx0 sx1 orient site
        if {$sx0 <= $a && $b <= $sx1} {
          set a [expr {$sx0 + (($a - $sx0 + $site - 1) / $site) * $site}]
          if {$a < $b} { lappend gaps [list $y $a $b $orient] }
        }
      }
    }
  }
  set order [lsort -decreasing -integer -index 2 [lmap cell $cells {
    lassign $cell name master
    list $name $master [[$db findMaster $master] getWidth]
  }]]
  set placed {}
  foreach cell $order {
    lassign $cell name master width
    set done 0
    for {set g 0} {$g < [llength $gaps]} {incr g} {
      lassign [lindex $gaps $g] y a b orient
      if {$a + $width > $b} continue
      lappend placed [list $name $master $a $y $orient]
      lset gaps $g [list $y [expr {$a + $width}] $b $orient]
      set done 1
      break
    }
    if {!$done} { return {} }
  }
  return $placed
}

# every box that holds a cluster: boxes of nrows consecutive rows and the given width, half a box apart,
# over the area within reach of the registers. Each is packed with the cluster's cells; those that fit give a
# candidate {centre packing box}, where the centre is the middle of the packed cells' extent and the box
# that extent.
proc spare_candidates {rows occupied registers reach nrows width cells} {
  set ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set rx [lmap register $registers {lindex $register 1}]
  set ry [lmap register $registers {lindex $register 2}]
  set low_x [expr {[tcl::mathfunc::min {*}$rx] - $reach}]
  set high_x [expr {[tcl::mathfunc::max {*}$rx] + $reach}]
  set low_y [expr {[tcl::mathfunc::min {*}$ry] - $reach}]
  set high_y [expr {[tcl::mathfunc::max {*}$ry] + $reach}]
  set db [ord::get_db]
  set candidates {}
  for {set r 0} {$r + $nrows <= [llength $ys]} {incr r [expr {max(1, $nrows / 2)}]} {
    set y0 [lindex $ys $r]
    if {$y0 < $low_y || $y0 > $high_y} continue
    if {[lindex $ys [expr {$r + $nrows - 1}]] - $y0 != ($nrows - 1) * $height} continue
    lassign [lindex [dict get $rows $y0] 0] sx0 sx1 orient site
    set step [expr {max($site, ($width / 2 / $site) * $site)}]
    set begin [expr {$sx0 + ((max($low_x, $sx0) - $sx0) / $site) * $site}]
    for {set x0 $begin} {$x0 <= $high_x} {incr x0 $step} {
      set placed [spare_pack $rows $occupied $ys $r $nrows $x0 [expr {$x0 + $width}] $cells]
      if {![llength $placed]} continue
      set xs {}
      set cy {}
      foreach cell $placed {
        lassign $cell name master x y
        lappend xs $x [expr {$x + [[$db findMaster $master] getWidth]}]
        lappend cy $y [expr {$y + $height}]
      }
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$cy] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$cy]]
      lassign $box bx0 by0 bx1 by1
      lappend candidates [list [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]] $placed $box]
    }
  }
  return $candidates
}

# a picked candidate's packing with the names of cluster index: template names carry the tag c00
proc spare_rename {placed plan index} {
  set prefix [dict get $plan prefix]
  set tag [format "%sc%02d" $prefix $index]
  return [lmap cell $placed {
    lassign $cell name master x y orient
    list [string map [list ${prefix}c00 $tag] $name] $master $x $y $orient
  }]
}

# the cells of one cluster: the mix in the plan's order, then the ties that its inputs need
# Returns a list of {name master}.
proc spare_cluster_cells {plan index} {
  set prefix [dict get $plan prefix]
  set tag [format "%sc%02d" $prefix $index]
  set cells {}
  set inputs 0
  set db [ord::get_db]
  dict for {master count} [dict get $plan mix] {
    set short [string range $master 7 end]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${tag}_${short}_$i $master]
      foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
      }
    }
  }
  set fanout [dict get $plan tie_fanout]
  set ties [expr {($inputs + $fanout - 1) / $fanout}]
  set tie [dict get $plan tie]
  for {set i 0} {$i < $ties} {incr i} {
    lappend cells [list ${tag}_tie_$i $tie]
  }
  return $cells
}

# filler cells by row: y -> list of instances
proc spare_fillers {block} {
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    dict lappend fillers [lindex [$inst getLocation] 1] $inst
  }
  return $fillers
}

# the fillers of a row that overlap x0 to x1
proc spare_fillers_in {fillers y x0 x1} {
  if {![dict exists $fillers $y]} { return {} }
  set found {}
  foreach inst [dict get $fillers $y] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax]} { lappend found $inst }
  }
  return $found
}

# create one cluster's cells where the packing put them, with the row's orientation. Returns the instances.
proc spare_place_cluster {block placed} {
  set db [ord::get_db]
  set insts {}
  foreach cell $placed {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "spare_place_cluster: cannot create $name" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  return $insts
}

# tie every signal input of a cluster's spares to the cluster's ties, at most tie_fanout inputs a tie, each
# tie's inputs taken in the order of the placed cells so that they lie near each other
proc spare_tie_cluster {block plan insts} {
  set tie_pin [dict get $plan tie_pin]
  set fanout [dict get $plan tie_fanout]
  set ties {}
  set inputs {}
  foreach inst [lsort -command spare_by_place $insts] {
    if {[[$inst getMaster] getName] eq [dict get $plan tie]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
  }
  if {[llength $inputs] > [llength $ties] * $fanout} {
    error "spare_tie_cluster: [llength $inputs] inputs for [llength $ties] ties"
  }
  set n 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_lo"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$n * $fanout}] [expr {$n * $fanout + $fanout - 1}]] {
      $iterm connect $net
    }
    incr n
  }
  return [llength $inputs]
}

proc spare_by_place {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# largest distance from a register to the centre of its nearest cluster, in database units, with the
# register: returns {distance name}
proc spare_reach {registers centres} {
  set worst 0.0
  set worst_name ""
  foreach register $registers {
    lassign $register name x y
    set nearest -1.0
    foreach centre $centres {
      lassign $centre cx cy
      set dx [expr {double($x - $cx)}]
      set dy [expr {double($y - $cy)}]
      set d [expr {sqrt($dx * $dx + $dy * $dy)}]
      if {$nearest < 0 || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}
