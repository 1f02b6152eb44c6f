`verilator_config

// leave the kit's own models alone
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*kit_cells.v"

// each spoke RAM port goes one way, so one data output is unused
lint_off -rule PINCONNECTEMPTY -file "*ppi_spoke_ram.sv" -match "*A_DOUT*"

// a wildcard import leaves most package constants unused in any one module
lint_off -rule UNUSEDPARAM -file "*ppi_pkg.sv"

// scan chains are stitched after synthesis, so their RTL ends are open
lint_off -rule UNUSEDSIGNAL -file "*ppi_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*ppi_bank.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*ppi_bank.sv" -match "*scan_in*"

// the top's gate checks sample the gate enables and scan_en, which the latch model takes as asynchronous
lint_off -rule SYNCASYNCNET -file "*ppi_top.sv" -match "*clock_enable*"
lint_off -rule SYNCASYNCNET -file "*ppi_top.sv" -match "*scan_en*"
