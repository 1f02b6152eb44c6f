# Top level routed ECO

set work_home $::env(WORK_HOME)
set base $work_home/results/ihp-sg13g2/ppi_top/base
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank_views $::env(BANK_VIEWS)
set_thread_count $::env(NUM_CORES)
file mkdir $variant

# load both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $bank_views/ppi_bank_slow.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $bank_views/ppi_bank_fast.lib
read_db $base/6_final.odb
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# read the constraints of the built tree
set ::clock_tree_built 1
set ::ppi_mode flow
source constraints/ppi_top.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]
source flow/lib/eco_procs.tcl
eco_begin

# buffer the overloaded spoke RAM outputs at their pins
buffer_ram_outputs ram_output_buffer 52e-15 4.0

# split the clock buffers over the fanout limit
# The partition gates stay on the root driver, since each buffer ahead of them adds to the partitions'
# insertion, which is the longest of the design.
split_clock_fanout u_bank*_gate/u_cell/CLK

# delay the raw resets into their synchronizers
# In shift mode the tester's resets count from the mean scan clock arrival, which the video, pixel and
# ring roots meet only to within 0.2 ns, so a release can miss removal at its synchronizer. One delay cell
# ahead of each synchronizer's reset pins covers it. Functional mode bounds each reset by its period.
foreach sync {core vid pix ring} {
  set reset_pins [get_pins -of_objects [get_cells u_${sync}_reset_sync/*] -filter "direction == input && name == RESET_B"]
  set reset_net [get_full_name [get_nets -of_objects [lindex $reset_pins 0]]]
  insert_buffer -net $reset_net -load_pins $reset_pins -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name ${sync}_reset_delay -net_name ${sync}_reset_delayed
}
puts "eco: four reset synchronizers delayed"

# time the tester's inputs for hold
# In shift mode the tester drives the functional inputs against the mean scan clock arrival, which the flow
# constraints leave out, so their hold repair is added here.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {vid_t* pix_tready ring_rx_*}]

# estimate the edited nets
# The sign-off parasitics stay on every net that was not touched. Nets at the new cells get placement
# estimates, and so do the nets that the repairs below change. A new cell takes the hierarchy of the loads
# it drives, so the names are matched at every level.
est::set_parasitics_src placement
foreach cell [get_cells -hierarchical {ram_output_buffer_* clock_split_* *_reset_delay}] {
  foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
    est::estimate_parasitic_net $net
  }
}

# repair setup and hold
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_finish $work_home $base $variant
