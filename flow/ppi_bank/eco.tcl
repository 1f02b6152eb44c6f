# Bank partition routed ECO

set work_home $::env(WORK_HOME)
set base $work_home/results/ihp-sg13g2/ppi_bank/base
set variant $work_home/results/ihp-sg13g2/ppi_bank/$::env(FLOW_VARIANT)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(NUM_CORES)
file mkdir $variant

# load both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $base/6_final.odb
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# read the constraints of the built tree
set ::clock_tree_built 1
source constraints/ppi_bank_flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]

source flow/lib/eco_procs.tcl
eco_begin

# buffer the overloaded RAM outputs at their pins
buffer_ram_outputs ram_output_buffer 52e-15 -4.0

# buffer the slow RAM inputs at their pins
# Read data and write data share the long wires below the macros. A write data pin whose slew is within 8%
# of the RAM's 0.595 ns limit gets its own buffer beside the pin.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] < 0.55} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -buffer_name ram_input_buffer_$buffered -net_name ram_input_$buffered \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 4.0}]]
    incr buffered
  }
}
puts "eco: $buffered RAM inputs buffered"

# split the clock buffers over the fanout limit
# Taking out the tree builder's latency balancing left the readout branch's first buffer with 16 loads.
split_clock_fanout {}

# split the slow clock leaves
# The branch balancing put a delay cell at the end of some leaves, and a delay cell cannot drive eight
# registers within the 150 ps clock slew limit. Each such leaf gets a buffer behind its delay cell. The delay
# cell then sees one input, which gives back most of the buffer's own delay.
set buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr clocked }
  }
  if {$clocked < 2} continue
  lassign [$inst getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name clock_leaf_buffer_$buffered -net_name clock_leaf_$buffered \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  incr buffered
}
puts "eco: $buffered clock leaves split"

# buffer the bare scan ports
set buffered 0
foreach port [get_ports {scan_in* scan_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set bare 1
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { set bare 0 }
  }
  if {!$bare} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name scan_port_buffer_$buffered \
    -net_name scan_port_$buffered
  incr buffered
}
puts "eco: $buffered scan ports buffered"

# estimate the edited nets
# The sign-off parasitics stay on every net that was not touched. Nets at the new buffers get placement
# estimates, and so do the nets that the repairs below change.
est::set_parasitics_src placement
estimate_cells {*ram_output_buffer_* *ram_input_buffer_* *clock_split_* *clock_leaf_buffer_* *scan_port_buffer_*}

# bring the early registers to the mean on the extraction
# The tree step pads on placement estimates, which put the macro ports' registers 0.1 to 0.26 ns later than
# the sign-off extraction of the routed partition, and no clock wire setting mends it (run bank-clock-cal).
# On the extraction, each register earlier than the mean of the registers by a padding step or more gets
# delay cells ahead of the highest tree cell that leads only to such registers.
source flow/lib/clock_procs.tcl
source flow/lib/clock_pad.tcl
set ::skew_inserted 0
set ::pad_prefix eco_skew
set ::pad_estimate {estimate_cells eco_skew_*}
set means [lindex [::clock_arrival::measure core_clk] 2]
set target [expr {[dict get $means slow] * 1e9}]
pad_registers core_clk $target {}
source constraints/skew_schedule.tcl
pad_macro_pins [get_pins [dict get $skew_schedule bank_ram sinks]] $target [dict get $skew_schedule bank_ram offset_ns]
{*}$::pad_estimate
lassign [::clock_arrival::measure core_clk] clock registers means
set times [lmap corners [dict values $registers] {expr {[dict get $corners slow] * 1e9}}]
puts [format "eco: core_clk registers from %.3f to %.3f ns, mean %.3f, after padding" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[dict get $means slow] * 1e9}]]

# repair setup and hold
# Setup keeps 0.15 ns: the padding moves clocks on nets that are still estimates, and with 0.05 ns the
# combining buffer's longest path into a port register came out 0.039 ns short on the extraction.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

eco_finish $work_home $base $variant
