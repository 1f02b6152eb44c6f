# Top level clock tree preparation

source $::env(FLOW_LIB)/clock_detach.tcl
source $::env(FLOW_LIB)/clock_procs.tcl
source $::env(BLOCK_DIR)/legalize.tcl

# repeatable sampling
# The long-wire repair of the shared clock procedures samples placed cells with rand(), which Tcl seeds
# from the clock, so two builds of the top from one commit moved its stranded clock buffers to different
# cells. A fixed seed makes the tree step repeat exactly.
expr {srand(1)}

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
