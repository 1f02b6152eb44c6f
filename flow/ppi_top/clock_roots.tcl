# Top level clock roots

set block [ord::get_db_block]
set core [$block getCoreArea]

# place the clock roots at their pins
# Each root mux stands just inside the core at its functional clock's pin, and each clock gate beside the
# mux that clocks it, so that standby gating sits at the root and the gates' enables see an early clock.
set units [$block getDbUnitsPerMicron]
set spacing [expr {int(12.0 * $units)}]
proc inside_core {x y} {
  upvar 1 core core units units
  set margin [expr {int(15.0 * $units)}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# put a cell on the nearest row and site clear of the macros and their keep-outs
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} { lappend obstacles [$other getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set clear 1
    foreach obstacle $obstacles {
      if {$x >= [$obstacle xMin] - 20000 && $x <= [$obstacle xMax] + 20000 \
        && [$box yMin] >= [$obstacle yMin] - 5000 && [$box yMin] <= [$obstacle yMax] + 5000} { set clear 0 }
    }
    if {!$clear} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  return [list $x [$box yMin]]
}
set gate_count {}
foreach inst [$block getInsts] {
  if {![string match *_clock_mux/u_cell [$inst getName]]} continue
  set port [[[$inst findITerm A0] getNet] getBTerms]
  lassign [inside_core [[$port getBBox] xCenter] [[$port getBBox] yCenter]] x y
  lassign [place_on_row $inst $x $y] x y
  puts "floorplan: [$inst getName] at [expr {$x / double($units)}] [expr {$y / double($units)}]"
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    set gate [$load getInst]
    if {![string match *_gate/u_cell [$gate getName]]} continue
    dict incr gate_count [$inst getName]
    set offset [expr {[dict get $gate_count [$inst getName]] * $spacing}]
    lassign [inside_core [expr {$x + $offset}] $y] gate_x gate_y
    lassign [place_on_row $gate $gate_x $gate_y] gate_x gate_y
    puts "floorplan: [$gate getName] at [expr {$gate_x / double($units)}] [expr {$gate_y / double($units)}]"
  }
}
