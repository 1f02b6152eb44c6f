# Skew schedule report

# Run in openroad with SKEW_DB, SKEW_SDC and SKEW_LEVEL on a database with a built tree, or source it at the
# end of the clock step. Each group of the schedule is measured and judged at both corners against the mean
# arrival of its clock's ordinary registers and its offset at that corner, and so is the ordinary registers'
# own spread.
if {![info exists skew_schedule]} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
  read_db $::env(SKEW_DB)
  define_corners {*}[dict keys $corners]
  dict for {corner names} $corners {
    lassign $names cells macro_corner
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
    foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
      read_liberty -corner $corner $sram/${master}_$macro_corner.lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SKEW_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  source constraints/skew_schedule.tcl
  set level $::env(SKEW_LEVEL)
} else {
  set level $::env(DESIGN_NAME)
}

# arrival of one clock pin by corner, in ns
# Where a root mux passes two clocks to the pin, only the group's own clock counts.
proc pin_arrivals {pin clock} {
  set found {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
    dict set found $corner [expr {$seconds * 1e9}]
  }
  return $found
}

# ordinary registers
set failures 0
set measured [::clock_arrival::measure core_clk]
lassign $measured clock registers means
set scheduled {}
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $level} continue
  foreach pin [get_pins -quiet [dict get $entry sinks]] { dict set scheduled [get_full_name $pin] $group }
}
dict for {corner mean} $means {
  set low 1e9
  set high -1e9
  dict for {pin corners} $registers {
    if {[dict exists $scheduled [get_full_name $pin]] || ![dict exists $corners $corner]} continue
    set arrival [expr {[dict get $corners $corner] * 1e9}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set spread [expr {$high - $low}]
  set verdict [expr {$spread <= 0.6 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s skew %s: registers from %.3f to %.3f ns, mean %.3f, spread %.3f ns (limit 0.6)" \
    $verdict $corner $low $high [expr {$mean * 1e9}] $spread]
}

# scheduled groups
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $level} continue
  set pins [get_pins -quiet [dict get $entry sinks]]
  if {![llength $pins]} {
    puts "FAIL skew $group: no clock pin matches [dict get $entry sinks]"
    incr failures
    continue
  }
  dict for {corner mean} $means {
    set planned [dict get $entry [expr {$corner eq "fast" ? "offset_fast_ns" : "offset_ns"}]]
    set total 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [dict get [pin_arrivals $pin [dict get $entry clock]] $corner]
      set total [expr {$total + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set offset [expr {$total / [llength $pins] - $mean * 1e9}]
    set worst [expr {max(abs($low - $mean * 1e9 - $planned), abs($high - $mean * 1e9 - $planned))}]
    set verdict [expr {$worst <= 0.15 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s skew %s %s: %d sinks, offset %.3f ns, planned %.3f, worst sink %.3f ns from plan (limit 0.15)" \
      $verdict $corner $group [llength $pins] $offset $planned $worst]
  }
}
puts "skew_report: $failures failed"
