# Bank partition, functional mode

set ::ppi_mode func
source constraints/ppi_bank.sdc
