# Clock tree completion and skew schedule

source $::env(FLOW_LIB)/clock_procs.tcl
set ::skew_inserted 0

join_held_pins
estimate_parasitics -placement
if {[info exists ::env(CLOCK_ROOT_DRIVERS)]} {
  drive_roots
}
if {[info exists ::env(CTS_ARGS)] && [string first -repair_clock_nets $::env(CTS_ARGS)] < 0} {
  repair_clock_wires
}
detailed_placement

# Port budgets count from the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

drive_macro_groups
estimate_parasitics -placement

# bring the registers to the latest branch
# Balancing branch means with delay on each leaf net compounded where one leaf's driver fed another leaf,
# and left some registers of the free branch 0.9 ns after the mean. Each register is now brought to the
# latest branch's mean arrival instead, with delay ahead of the highest tree cell or gate whose registers
# all want it, so that no register passes the target.
source $::env(FLOW_LIB)/clock_pad.tcl
set branches {}
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  dict lappend branches [branch_root [sta::sta_to_db_pin $pin]] [expr {[dict get $corners slow] * 1e9}]
}
set target [tcl::mathfunc::max {*}[dict values [dict map {root times} $branches {
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}]]]
# A macro group with an early offset needs the registers at least its own arrival less the offset away, since
# its driver can only be delayed.
source constraints/skew_schedule.tcl
dict for {group placed} $::skew_groups {
  set entry [dict get $skew_schedule $group]
  set floor [expr {[group_arrival [lindex $placed 0] [dict get $entry clock]] - [dict get $entry offset_ns]}]
  if {$floor > $target} {
    puts [format "clock: target raised from %.3f to %.3f ns for the %s group" $target $floor $group]
    set target $floor
  }
}
puts [format "clock: registers brought to %.3f ns, the latest branch mean or a macro group's floor" $target]
pad_registers core_clk $target {}
if {[info exists ::env(PARTITION_CLOCK_PINS)]} {
  trim_partition_pins
}
trim_macro_groups
repair_on_tree

# report the schedule as built
source $::env(FLOW_LIB)/skew_report.tcl
