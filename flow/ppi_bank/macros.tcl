# Bank RAM placement

# Two RAMs stand on the north edge upright (R0) with their pins down, two on the south edge mirrored (MX) with
# their pins up, so all four pin rows face the central band. Each is flush with the core's west edge or its
# neighbour, leaving the east end of the band for the port logic.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {int(8.16 * $units)}]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 4} {
  utl::error FLW 902 "expected 4 bank RAMs, found [llength $rams]"
}

# place by row and column
set index 0
foreach inst $rams {
  set master [$inst getMaster]
  set column [expr {$index % 2}]
  set x [expr {[$core xMin] + $column * ([$master getWidth] + $gap)}]
  if {$index < 2} {
    set y [expr {[$core yMax] - [$master getHeight]}]
    set orientation R0
  } else {
    set y [$core yMin]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

# keep cells off the RAM edges
# The pin edge gets a wider margin for pin access from Metal2 and Metal3.
set halo_side [expr {int(6.0 * $units)}]
set halo_pins [expr {int(12.0 * $units)}]
foreach inst $rams {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set low [expr {$pins_down ? $halo_pins : $halo_side}]
  set high [expr {$pins_down ? $halo_side : $halo_pins}]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_side)}] [expr {max([$core yMin], [$box yMin] - $low)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_side)}] [expr {min([$core yMax], [$box yMax] + $high)}]]
  puts "macros: [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]"
}
