# Top level routing preparation

source $::env(FLOW_LIB)/partition_antennas.tcl
source $::env(BLOCK_DIR)/legalize.tcl

# legalize the repairs off the partitions
# Repair after global routing buffers long wires on their straight line, over the partitions too, and the
# legalization after it fails there. Every legalization of this stage first moves such buffers into the
# spine or the strip.
rename detailed_placement ::stock_detailed_placement
proc detailed_placement {args} {
  place_between_pins
  place_inside_core
  ::stock_detailed_placement {*}$args
}

# open Metal2 a little more at the top
# The junction of the strip and the spine runs a track short of vertical capacity once the repairs after
# global routing add their buffers, and the incremental routing after each repair stops on it. On the
# placement of the rooted partition views the spine's crossing at y = 1,110 um was a track short on Metal2 and
# Metal4 (overflow 7), so Metal2, at 32% use, gives up less.
set_global_routing_layer_adjustment Metal2 0.45
