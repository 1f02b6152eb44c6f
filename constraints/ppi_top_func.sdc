# Top level, functional mode

set ::ppi_mode func
source constraints/ppi_top.sdc
