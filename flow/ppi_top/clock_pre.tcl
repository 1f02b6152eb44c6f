# Top level clock tree preparation

source $::env(FLOW_LIB)/clock_detach.tcl
source $::env(FLOW_LIB)/clock_procs.tcl
source $::env(BLOCK_DIR)/legalize.tcl

# legalize the tree off the partitions
# The tree builder moves a branch buffer that falls on a partition to the partition's far edge, outside
# every row, and the legalization that follows it then fails. The first legalization after the tree
# therefore moves such buffers into the spine or the strip and repairs the long clock wires first.
rename detailed_placement ::stock_detailed_placement
proc detailed_placement {args} {
  rename ::detailed_placement {}
  rename ::stock_detailed_placement ::detailed_placement
  place_between_pins
  repair_clock_wires
  place_inside_core
  ::detailed_placement {*}$args
}
