# Spare cluster table

set level $::env(TABLE_LEVEL)
source flow/$level/spare_plan.tcl
set prefix [dict get $spare_plan prefix]
read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

# extent of each cluster
set extents [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name]} continue
  if {![regexp "^${prefix}c(\\d+)_" $name -> index]} { error "spare_table: $name names no cluster" }
  set index [scan $index %d]
  set box [$inst getBBox]
  if {[dict exists $extents $index]} {
    lassign [dict get $extents $index] x0 y0 x1 y1
    dict set extents $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set extents $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict incr counts $index
}
if {[dict size $extents] == 0} { error "spare_table: no spare cell in $::env(TABLE_DB)" }

# one row a cluster
set rows {}
foreach index [lsort -integer [dict keys $extents]] {
  lassign [dict get $extents $index] x0 y0 x1 y1
  lappend rows [list [format %02d $index] [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
    "[um $x0], [um $y0]" "[um $x1], [um $y1]" [dict get $counts $index]]
}
set header {index {centre x (um)} {centre y (um)} {lower left (um)} {upper right (um)} cells}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {widths cells} {
  return [string trimright [join [lmap width $widths cell $cells {format %-*s $width $cell}] "  "]]
}

# write the table
set file [open $::env(TABLE_OUT) w]
puts $file ".. table:: Spare clusters of ``$level``"
puts $file ""
puts $file "   $rule"
puts $file "   [line $widths $header]"
puts $file "   $rule"
foreach row $rows {
  puts $file "   [line $widths $row]"
}
puts $file "   $rule"
close $file
puts "spare_table: $level, [dict size $extents] clusters written to $::env(TABLE_OUT)"
