# Top level, scan shift mode

set ::ppi_mode shift
source constraints/ppi_top.sdc
