# Bank partition, scan shift mode

set ::ppi_mode shift
source constraints/ppi_bank.sdc
