`verilator_config

// kit models are not ours to lint
lint_off -file "*/libs.ref/*"

// scan pins are stitched by the flow, test_mode has no function inside the bank
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ppi_bank.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ppi_bank.sv" -match "*test_mode*"

// the shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*/rtl/ppi_pkg.sv"
