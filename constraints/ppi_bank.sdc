# Bank partition constraints

source /opt/signoff/sdc.tcl

# core_clk port
# In shift mode the top drives scan_clk into the same port.
if {$::ppi_mode eq "shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports core_clk]
  set clock scan_clk
} else {
  create_clock -name core_clk -period 10.0 [get_ports core_clk]
  set clock core_clk
}
set period [get_property [get_clocks $clock] period]
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan control
# Case analysis fixes the mode: functional with scan and test off, shift with both on. The flow leaves both
# inputs free so that shift paths get their hold repair.
if {$::ppi_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::ppi_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The abstract's views are written without drivers, since write_timing_model would count the driver into
# every arc of the partition.
if {$::ppi_mode ne "abstract"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# partition interface
# Both ends of every partition port are registered, with the top's register in the spine. The top keeps 60% of
# the period for its clock-to-output and the channel wire, and the partition keeps 40% for its input buffering
# or its output driver.
set outside [at_mean_arrival $clock]
set budget [expr {0.6 * $period}]
set interface_inputs [get_ports {core_rst_n upd_valid upd_word* upd_nibble* upd_value* swp_valid swp_op* swp_word* swp_arg* rd_valid rd_word* scan_in*}]
set interface_outputs [get_ports {upd_credit swp_credit rd_credit rd_resp_* bank_idle scan_out*}]
if {$::ppi_mode in {flow abstract}} {
  set interface_inputs [concat $interface_inputs [get_ports {test_mode scan_en}]]
}
set_input_delay {*}$outside -max $budget $interface_inputs
set_input_delay {*}$outside -min 0.0 $interface_inputs
set_output_delay {*}$outside -max $budget $interface_outputs
set_output_delay {*}$outside -min 0.0 $interface_outputs
