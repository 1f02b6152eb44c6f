# Top level clock tree

source $::env(FLOW_LIB)/clock.tcl
