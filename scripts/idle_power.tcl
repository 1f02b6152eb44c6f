# Idle power ratio

# load the flat session at the typical corner
# The views are read as scripts/flat_timing.tcl reads them. The activity is what tests/power/run.sh recorded
# in POWER_BUILD (default build/own/power).
set flat_check idle_power
set flat_only_load 1
set ::env(MODE) func
set ::env(CORNER) typical
source scripts/flat_timing.tcl

# find the RAM instances, whose power is left out
set limit 0.15
set activity [setting POWER_BUILD build/own/power]
set scope [setting POWER_SCOPE ppi_power_tb/bench/dut]
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
puts "idle_power: [llength $memories] RAM instances left out"

# count the pins that a run annotated
proc annotation {file} {
  report_activity_annotation > $file
  set annotated 0
  set missing 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(vcd|user|saif)\s+([0-9]+)} $line -> source count]} { incr annotated $count }
    if {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} { incr missing $count }
  }
  close $channel
  return [list $annotated $missing]
}

# sum the standard-cell power of each unit
# Cells that the flow added outside the units count by the first word of their names (clkbuf*, hold*), and
# the four partitions count together.
proc unit_power {} {
  set units {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    set path [split [string map {\\/ /} [get_full_name $inst]] /]
    set prefix ""
    if {[string match u_bank* [lindex $path 0]]} {
      set prefix u_bank*/
      set path [lrange $path 1 end]
    }
    if {[llength $path] > 1} {
      set unit $prefix[lindex $path 0]
    } else {
      if {![regexp {^[A-Za-z]+} [lindex $path 0] word]} { set word other }
      set unit "$prefix$word*"
    }
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $power}]
  }
  return $units
}

# Each workload is weighted by the display pattern's lines: 512 active and 294 blank in a frame of 806.
set weights {active 512 blank 294}
set frame_lines 806

set failed 0
set figures {}
set breakdown {}
foreach run {workload standby} {
  set run_power 0.0
  set run_units {}
  foreach {window lines} $weights {
    set vcd $activity/$run.$window.vcd.gz
    set span $activity/$run.$window.window
    if {![file readable $vcd] || ![file readable $span]} { fail_input "no recorded $run $window activity in $activity" }
    set file [open $span]
    lassign [split [string trim [read $file]]] from to
    close $file
    if {![string is double -strict $from] || ![string is double -strict $to] || $to <= $from} {
      fail_input "no $run $window window in $span"
    }

    # annotate the window
    puts "idle_power: reading $vcd, window $from to $to ns"
    read_vcd -scope $scope $vcd
    lassign [annotation $activity/$run.$window.annotation] annotated missing
    puts "idle_power: $annotated pins annotated, $missing not"
    set share [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
    if {$share < 95.0} {
      puts [format "FAIL idle_power %s %s: %.1f%% of the pins have activity (at least 95%%)" $run $window $share]
      set failed 1
    }

    # sum the standard cells
    report_power -digits 4
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    set macro 0.0
    foreach memory $memories {
      set macro [expr {$macro + [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]}]
    }
    set weight [expr {double($lines) / $frame_lines}]
    set run_power [expr {$run_power + $weight * ($total - $macro)}]
    dict for {unit value} [unit_power] {
      dict set run_units $unit [expr {([dict exists $run_units $unit] ? [dict get $run_units $unit] : 0.0) + \
        $weight * $value}]
    }
    puts [format "idle_power %s %s: standard cells %.3f mW, RAMs %.3f mW, %.2f%% of the pins annotated" \
      $run $window [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}] $share]
  }
  dict set figures $run $run_power
  dict set breakdown $run $run_units
  puts [format "idle_power %s: standard cells %.3f mW over a frame, (512 x active + 294 x blank) / 806" \
    $run [expr {$run_power * 1e3}]]
}

# report the units by their full-load power over a frame
puts [format "idle_power: %-40s %10s %10s" unit "load mW" "standby mW"]
set rows [lmap {unit value} [dict get $breakdown workload] {list $unit $value}]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 24] {
  lassign $row unit value
  set idle [expr {[dict exists $breakdown standby $unit] ? [dict get $breakdown standby $unit] : 0.0}]
  puts [format "idle_power: %-40s %10.3f %10.3f" $unit [expr {$value * 1e3}] [expr {$idle * 1e3}]]
}

# judge the ratio
set ratio [expr {[dict get $figures workload] > 0.0 ? [dict get $figures standby] / [dict get $figures workload] : 1.0}]
if {$ratio > $limit || $estimate ne ""} { set failed 1 }
puts [format "%s idle_power: standby %.3f mW over full load %.3f mW is %.1f%% (limit %.0f%%)%s" \
  [expr {$failed ? "FAIL" : "PASS"}] [expr {[dict get $figures standby] * 1e3}] \
  [expr {[dict get $figures workload] * 1e3}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}] \
  [expr {$estimate ne "" ? ", estimate: $estimate" : ""}]]
exit $failed
