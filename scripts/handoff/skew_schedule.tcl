# Skew schedule report

# Run in sta at one corner (CORNER slow or fast) with SKEW_TABLE naming the table to write. The clock
# script measures the hierarchy and judges the schedule, and its measurement stays loaded for the table.
if {![info exists ::env(SKEW_TABLE)]} {
  puts "FAIL skew_schedule: SKEW_TABLE names no file"
  exit 1
}
set table $::env(SKEW_TABLE)

# measure with the clock script
# Its last step exits with its verdict, so exit is held back for the length of the script. A missed group
# still gives a table, and only a measurement that stops short fails here.
rename exit handoff_exit
proc exit {{status 0}} {
  set ::hierarchy_status $status
  return -code error "clock_hierarchy exit $status"
}
catch {source scripts/clock_hierarchy.tcl} message
rename exit {}
rename handoff_exit exit
if {![info exists total_failures] || ![info exists means] || ![dict exists $means $corner]} {
  puts "FAIL skew_schedule $corner: the clock measurement stopped ($message)"
  exit 1
}
set register_mean [expr {[dict get $means $corner] * 1e9}]
set group_limit 0.15

# spread of the ordinary registers
set low 1e9
set high -1e9
dict for {pin corners} $registers {
  if {[dict exists $scheduled [get_full_name $pin]] || ![dict exists $corners $corner]} continue
  set arrival [expr {[dict get $corners $corner] * 1e9}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
set spread [expr {$high - $low}]

# measure each group against its plan
set rows {}
set missed 0
dict for {group entry} $skew_schedule {
  set planned [dict get $entry [expr {$corner eq "fast" ? "offset_fast_ns" : "offset_ns"}]]
  set pins [get_pins -quiet [dict get $entry sinks]]
  if {![llength $pins]} {
    puts "FAIL skew_schedule $corner: $group matches no clock pin"
    exit 1
  }
  set total 0.0
  set worst -1.0
  foreach pin $pins {
    set arrival [dict get [pin_arrivals $pin [dict get $entry clock]] $corner]
    set total [expr {$total + $arrival}]
    set off [expr {abs($arrival - $register_mean - $planned)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin [get_full_name $pin]
      set worst_offset [expr {$arrival - $register_mean}]
    }
  }
  set mean [expr {$total / [llength $pins]}]
  set result [expr {$worst <= $group_limit ? "pass" : "miss"}]
  if {$result eq "miss"} { incr missed }
  lappend rows [list $group [dict get [dict get $level_schedule $group] level] \
    "[llength $pins] x ``[join [dict get $entry sinks] {``, ``}]``" \
    [format %+.3f $planned] [format %.3f $mean] [format %+.3f [expr {$mean - $register_mean}]] \
    "``$worst_pin`` at [format %+.3f $worst_offset]" [format %.3f $worst] $result [dict get $entry reason]]
  puts [format "skew_schedule %s %s: planned %+.3f ns, mean arrival %.3f ns, offset %+.3f ns, worst sink %s %.3f ns from plan, %s" \
    $corner $group $planned $mean [expr {$mean - $register_mean}] $worst_pin $worst $result]
}

# write the table
set names {slow "Slow corner (1.08 V, 125 C)" fast "Fast corner (1.32 V, -40 C)" typical "Typical corner (1.20 V, 25 C)"}
set title [dict get $names $corner]
set stream [open $table w]
puts $stream "$title\n[string repeat - [string length $title]]\n"
puts $stream [format "The ordinary core_clk registers arrive at %.3f ns on average and spread %.3f ns (%.3f to %.3f ns).\
Offsets count from that mean. A group passes when every sink lies within %.0f ps of its planned offset.\n" \
  $register_mean $spread $low $high [expr {$group_limit * 1000}]]
puts $stream ".. list-table::\n   :header-rows: 1\n"
set header {group level sinks "planned offset (ns)" "mean arrival (ns)" "achieved offset (ns)" "worst sink, its offset (ns)" "worst from plan (ns)" result reason}
foreach row [concat [list $header] $rows] {
  set first 1
  foreach cell $row {
    puts $stream [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
puts $stream ""
close $stream

puts [format "skew_schedule %s: %d groups, %d missed, registers spread %.3f ns, table in %s" \
  $corner [dict size $skew_schedule] $missed $spread $table]
exit 0
