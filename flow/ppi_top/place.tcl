# Top level placement

source $::env(FLOW_LIB)/scan_stitch.tcl
