# Top level placement rows

# Cut the rows at the macros first, then place the clock roots on what is left. A row that already holds a
# placed cell is not cut, so roots placed earlier left a row and its supply rails running over the spoke
# RAMs.
source $::env(FLOW_LIB)/rows.tcl
source $::env(BLOCK_DIR)/clock_roots.tcl
