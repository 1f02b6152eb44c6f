# Layout picture, geometry dump

# Run in openroad with PICTURE_DB and PICTURE_BOXES. Writes one line a shape: the group, then the box in um.
# Cells are grouped by their top-level instance, spare cells apart, macros and partitions by name, and supply straps above the
# rails by layer.
# With PICTURE_CLOCK set, each clock net adds a flight line from its driver to each load, as two thin boxes.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
proc box_line {group box} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set out [open $::env(PICTURE_BOXES) w]
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[$master isBlock]} {
    puts $out [box_line "macro:[$inst getName]" [$inst getBBox]]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    puts $out [box_line spare [$inst getBBox]]
    continue
  }
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  puts $out [box_line "cell:$unit" [$inst getBBox]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] eq "Metal1"} continue
      puts $out [box_line "strap:[[$wire getTechLayer] getName]" $wire]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out [box_line pin [$bterm getBBox]]
}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set half 1.5
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x1 y1
      set xa [expr {min($x0, $x1) / $units}]
      set xb [expr {max($x0, $x1) / $units}]
      set ya [expr {min($y0, $y1) / $units}]
      set yb [expr {max($y0, $y1) / $units}]
      puts $out [format "clock %.2f %.2f %.2f %.2f" $xa [expr {$y0 / $units - $half}] $xb [expr {$y0 / $units + $half}]]
      puts $out [format "clock %.2f %.2f %.2f %.2f" [expr {$x1 / $units - $half}] $ya [expr {$x1 / $units + $half}] $yb]
    }
  }
}
close $out
