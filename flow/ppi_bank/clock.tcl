# Bank partition clock tree

source $::env(FLOW_LIB)/clock.tcl
