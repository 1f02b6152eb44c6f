# Top level, implementation flow

# Scan enable and test mode stay free, so one set of constraints covers both modes: every register sees its
# functional clock and scan_clk, and shift paths get their hold repair on the same trees.
set ::ppi_mode flow
source constraints/ppi_top.sdc
