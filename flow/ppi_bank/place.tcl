# Bank partition placement

source $::env(FLOW_LIB)/scan_stitch.tcl
