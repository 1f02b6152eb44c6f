# Clock insertion and skew through the hierarchy

# load the flat session
# It reads the views as scripts/flat_timing.tcl does, in functional mode at one corner (CORNER slow or fast).
set flat_check clock_hierarchy
set flat_only_load 1
set ::env(MODE) func
source scripts/flat_timing.tcl
set failures 0

# measure every register and macro clock pin of each clock
# An arrival lies midway between the early and the late arrival, as the skew schedule counts it. The limits bind
# at both corners. The empty list keeps the macros among the sinks.
set insertion_limits {core_clk 5.1}
set other_limit 3.0
set sinks [::clock_arrival::latencies {}]
set headline {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : $other_limit}]
  if {![dict exists $sinks $clock]} {
    puts "FAIL insertion $corner $clock: no register or macro clock pin is reached"
    incr failures
    continue
  }
  set count 0
  set total 0.0
  set low 1e9
  set high -1e9
  set latest ""
  dict for {pin corners} [dict get $sinks $clock] {
    set arrival [expr {[dict get $corners $corner] * 1e9}]
    incr count
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    if {$arrival > $high} {
      set high $arrival
      set latest [get_full_name $pin]
    }
  }
  set verdict [expr {$high <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s insertion %s %s: %d sinks from %.3f to %.3f ns, mean %.3f, latest %s (limit %.1f)" \
    $verdict $corner $clock $count $low $high [expr {$total / $count}] $latest $limit]
  lappend headline [format "%s %.3f ns" $clock $high]
}

# lift the partition's groups to the hierarchy
# Each group of ppi_bank covers its sinks in all four placements, and every offset counts from the mean arrival
# of the ordinary core_clk registers of the whole hierarchy.
source constraints/skew_schedule.tcl
set level_schedule $skew_schedule
set skew_schedule {}
dict for {group entry} $level_schedule {
  if {[dict get $entry level] eq "ppi_bank"} {
    dict set entry sinks [lmap sink [dict get $entry sinks] {string cat u_bank*/ $sink}]
    dict set entry level ppi_top
  }
  dict set skew_schedule $group $entry
}

# report the schedule with the flow's own report
set insertion_failures $failures
set ::env(DESIGN_NAME) ppi_top
source flow/lib/skew_report.tcl

set total_failures [expr {$insertion_failures + $failures}]
puts [format "%s %s %s: insertion %s; %d insertion and %d skew checks failed%s" \
  [expr {$total_failures || $estimate ne "" ? "FAIL" : "PASS"}] $flat_check $corner [join $headline ", "] \
  $insertion_failures $failures [expr {$estimate ne "" ? ", estimate: $estimate" : ""}]]
exit [expr {$total_failures || $estimate ne ""}]
