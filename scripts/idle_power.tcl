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
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
puts "idle_power: [llength $memories] RAM instances left out"

# check every window before reading any
# The decay run must have committed the interval at which standby is defined.
set runs {
  workload {active blank}
  standby {active blank}
  standby_decay {idle_active idle_blank sweep}
}
set scopes [dict create \
  workload [setting POWER_SCOPE ppi_power_tb/bench/dut] \
  standby [setting POWER_SCOPE ppi_power_tb/bench/dut] \
  standby_decay [setting POWER_DECAY_SCOPE ppi_power_decay_tb/bench/dut]]
set spans {}
dict for {run windows} $runs {
  foreach window $windows {
    set vcd $activity/$run.$window.vcd.gz
    set span $activity/$run.$window.window
    if {![file readable $vcd] || ![file readable $span]} { fail_input "no recorded $run $window activity in $activity" }
    set file [open $span]
    lassign [split [string trim [read $file]]] from to
    close $file
    if {![string is double -strict $from] || ![string is double -strict $to] || $to <= $from} {
      fail_input "no $run $window window in $span"
    }
    dict set spans $run $window [list $from $to]
  }
}
set interval_file $activity/standby_decay.interval
if {![file readable $interval_file]} { fail_input "no decay interval recorded in $activity" }
set file [open $interval_file]
set committed [string trim [read $file]]
close $file
set interval 16
if {$committed ne $interval} {
  fail_input "the decay run committed DECAY.interval '$committed', and standby is defined at $interval"
}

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

# read each window and sum its standard cells
set failed 0
set power {}
set units {}
dict for {run windows} $runs {
  foreach window $windows {
    lassign [dict get $spans $run $window] from to
    set vcd $activity/$run.$window.vcd.gz
    puts "idle_power: reading $vcd, window $from to $to ns"
    read_vcd -scope [dict get $scopes $run] $vcd
    lassign [annotation $activity/$run.$window.annotation] annotated missing
    set share [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
    puts "idle_power: $annotated pins annotated, $missing not"
    if {$share < 95.0} {
      puts [format "FAIL idle_power %s %s: %.1f%% of the pins have activity (at least 95%%)" $run $window $share]
      set failed 1
    }

    report_power -digits 4
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    set macro 0.0
    foreach memory $memories {
      set macro [expr {$macro + [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]}]
    }
    dict set power $run $window [expr {$total - $macro}]
    dict set units $run $window [unit_power]
    puts [format "idle_power %s %s: standard cells %.3f mW, RAMs %.3f mW, %.2f%% of the pins annotated, %.0f ns" \
      $run $window [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}] $share [expr {$to - $from}]]
  }
}

# weight a pair of figures by the display pattern's lines
# A frame has 512 active and 294 blank lines of 806.
proc frame {active blank} {
  return [expr {(512.0 * $active + 294.0 * $blank) / 806.0}]
}

# take the value of a unit in one window
proc unit_in {run window unit} {
  if {[dict exists $::units $run $window $unit]} { return [dict get $::units $run $window $unit] }
  return 0.0
}

# give a figure as a share of full load
proc of_load {value} {
  if {$::load <= 0.0} { return 100.0 }
  return [expr {100.0 * $value / $::load}]
}

# form the frame figures of each run
set load [frame [dict get $power workload active] [dict get $power workload blank]]
set decay_off [frame [dict get $power standby active] [dict get $power standby blank]]
set between [frame [dict get $power standby_decay idle_active] [dict get $power standby_decay idle_blank]]
puts [format "idle_power workload: standard cells %.3f mW over a frame, (512 x active + 294 x blank) / 806" \
  [expr {$load * 1e3}]]
puts [format "idle_power standby: standard cells %.3f mW over a frame at DECAY.interval 0" [expr {$decay_off * 1e3}]]
puts [format "idle_power standby_decay: standard cells %.3f mW over a frame between sweeps, %s" \
  [expr {$between * 1e3}] "(512 x idle_active + 294 x idle_blank) / 806"]

# weigh the sweep
# A sweep comes once an interval of N x 65,536 core cycles, so its energy above the blank's power is spread
# over that interval and added to the power between sweeps. W times ns gives nJ.
lassign [dict get $spans standby_decay sweep] sweep_from sweep_to
set sweep_ns [expr {$sweep_to - $sweep_from}]
set sweep_power [dict get $power standby_decay sweep]
set blank_power [dict get $power standby_decay idle_blank]
set energy [expr {($sweep_power - $blank_power) * $sweep_ns}]
puts [format "idle_power sweep: %.0f ns at %.3f mW against the blank's %.3f mW, %.3f nJ above the blank" \
  $sweep_ns [expr {$sweep_power * 1e3}] [expr {$blank_power * 1e3}] $energy]
if {$energy < 0.0} {
  puts [format "FAIL idle_power sweep: the sweep window takes %.3f nJ less than the blank" [expr {-$energy}]]
  set failed 1
}
set core_period 10.0
set standby {}
foreach count [list $interval 1] {
  set spread_ns [expr {$count * 65536 * $core_period}]
  dict set standby $count [expr {$between + $energy / $spread_ns}]
  puts [format "idle_power standby at interval %d: %.3f mW, %.3f mW between sweeps and %.3f nJ over %.3f ms, %.1f%% of full load" \
    $count [expr {[dict get $standby $count] * 1e3}] [expr {$between * 1e3}] $energy [expr {$spread_ns * 1e-6}] \
    [of_load [dict get $standby $count]]]
}
dict set standby 0 $decay_off
puts [format "idle_power standby at interval 0: %.3f mW, %.1f%% of full load" [expr {$decay_off * 1e3}] \
  [of_load $decay_off]]

# report the units by their full-load power over a frame
# The sweep column is the unit's energy in the sweep window above its power in the blank.
puts [format "idle_power: %-40s %9s %13s %13s %9s %9s" unit "load mW" "interval 0 mW" "between mW" "sweep mW" \
  "sweep nJ"]
set names {}
dict for {run windows} $units {
  dict for {window values} $windows { lappend names {*}[dict keys $values] }
}
set rows {}
foreach unit [lsort -unique $names] {
  lappend rows [list $unit [frame [unit_in workload active $unit] [unit_in workload blank $unit]]]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row unit unit_load
  set unit_off [frame [unit_in standby active $unit] [unit_in standby blank $unit]]
  set unit_between [frame [unit_in standby_decay idle_active $unit] [unit_in standby_decay idle_blank $unit]]
  set unit_sweep [unit_in standby_decay sweep $unit]
  set unit_energy [expr {($unit_sweep - [unit_in standby_decay idle_blank $unit]) * $sweep_ns}]
  if {max($unit_load, $unit_off, $unit_between, $unit_sweep) < 5e-6} continue
  puts [format "idle_power: %-40s %9.3f %13.3f %13.3f %9.3f %9.3f" $unit [expr {$unit_load * 1e3}] \
    [expr {$unit_off * 1e3}] [expr {$unit_between * 1e3}] [expr {$unit_sweep * 1e3}] $unit_energy]
}

# judge standby at interval 16, and report the other two beside it
set ratio [of_load [dict get $standby $interval]]
if {$ratio > 100.0 * $limit || $estimate ne ""} { set failed 1 }
puts [format "%s idle_power: standby %.3f mW at interval %d over full load %.3f mW is %.1f%% (limit %.0f%%), %s%s" \
  [expr {$failed ? "FAIL" : "PASS"}] [expr {[dict get $standby $interval] * 1e3}] $interval [expr {$load * 1e3}] \
  $ratio [expr {100.0 * $limit}] \
  [format "interval 1 gives %.1f%% and interval 0 %.1f%%, a sweep takes %.3f nJ" [of_load [dict get $standby 1]] \
    [of_load $decay_off] $energy] \
  [expr {$estimate ne "" ? ", estimate: $estimate" : ""}]]
exit $failed
