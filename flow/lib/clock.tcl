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
puts [format "clock: registers brought to %.3f ns, the latest branch mean" $target]
pad_registers core_clk $target {}
if {[info exists ::env(PARTITION_CLOCK_PINS)]} {
  trim_partition_pins
}
trim_macro_groups
repair_on_tree

# report the schedule as built
source constraints/skew_schedule.tcl
source $::env(FLOW_LIB)/skew_report.tcl
