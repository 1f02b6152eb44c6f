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
balance_branches
if {[info exists ::env(PARTITION_CLOCK_PINS)]} {
  trim_partition_pins
}
trim_macro_groups
repair_on_tree

# report the schedule as built
source constraints/skew_schedule.tcl
source $::env(FLOW_LIB)/skew_report.tcl
