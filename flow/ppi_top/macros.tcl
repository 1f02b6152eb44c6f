# Partition and spoke RAM placement

# The four partitions stand in two columns beside the spine, above the south strip. The west copies are
# upright (R0), the east copies mirrored (MY), so every partition's pin edge faces the spine. Partitions of
# one column are separated by a plain channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {int($::env(STRIP_HEIGHT) * $units)}]
set spine [expr {int($::env(SPINE_WIDTH) * $units)}]
set channel [expr {int($::env(BANK_CHANNEL) * $units)}]
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
proc of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return [by_name $found]
}
proc place {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] $orientation at [expr {$x / double($units)}] [expr {$y / double($units)}]"
}

# partitions by column and row
set banks [of_master ppi_bank]
if {[llength $banks] != 4} {
  utl::error FLW 903 "expected 4 partitions, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set width [$bank_master getWidth]
set height [$bank_master getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west [expr {$middle - $spine / 2 - $width}]
set east [expr {$middle + $spine / 2}]
set south_row [expr {[$core yMin] + $strip}]
set north_row [expr {$south_row + $height + $channel}]
foreach inst $banks {
  regexp {([0-9]+)$} [$inst getName] -> index
  set x [expr {$index % 2 ? $east : $west}]
  set y [expr {$index < 2 ? $north_row : $south_row}]
  place $inst $x $y [expr {$index % 2 ? "MY" : "R0"}]
}

# spoke RAMs west of the spine's foot, pins up
# The video receiver that writes them enters on the west edge, and the walker that reads them sits at the
# spine's foot, so the RAMs stand side by side between the two. The strip east of the foot is left to the
# setup, the registers and the ring node, whose wiring then never crosses the RAMs' pin rows.
set rams [of_master RM_IHPSG13_2P_512x32_c2_bm_bist]
set ram_width [[[lindex $rams 0] getMaster] getWidth]
set ram_gap [expr {int(40 * $units)}]
set x [expr {$middle - $spine / 2 - 2 * ($ram_width + $ram_gap)}]
foreach inst $rams {
  place $inst $x [$core yMin] MX
  set x [expr {$x + $ram_width + $ram_gap}]
}

# keep the top's cells in the strip and the spine
# Everything beside and above the partitions, and the channels between them, is blocked for placement.
set bank_low_x [expr {$west}]
set bank_high_x [expr {$east + $width}]
odb::dbBlockage_create $block [$core xMin] $south_row $bank_low_x [$core yMax]
odb::dbBlockage_create $block $bank_high_x $south_row [$core xMax] [$core yMax]
odb::dbBlockage_create $block [$core xMin] [expr {$north_row + $height}] [$core xMax] [$core yMax]
odb::dbBlockage_create $block $west [expr {$south_row + $height}] [expr {$west + $width}] $north_row
odb::dbBlockage_create $block $east [expr {$south_row + $height}] [expr {$east + $width}] $north_row

# keep cells off the RAM edges, wider on the pin edge
set halo_side [expr {int(6.0 * $units)}]
set halo_pins [expr {int(12.0 * $units)}]
foreach inst $rams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_side}] [$box yMin] \
    [expr {[$box xMax] + $halo_side}] [expr {[$box yMax] + $halo_pins}]
}
