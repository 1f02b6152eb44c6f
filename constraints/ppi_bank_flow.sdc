# Bank partition, implementation flow

# Scan enable and test mode stay free, so one set of constraints covers both modes: the functional clock is the
# tighter one and shift paths get their hold repair on the same tree.
set ::ppi_mode flow
source constraints/ppi_bank.sdc
