# Top level constraints

source /opt/signoff/sdc.tcl

# clocks
# Each root mux passes its functional clock, or scan_clk in test mode. The functional clocks exist in
# functional mode, scan_clk in shift mode, and all of them in the flow.
set functional_clocks {core_clk 10.0 vid_clk 20.0 pix_clk 15.384 ring_clk 100.0}
if {$::ppi_mode ne "shift"} {
  dict for {clock period} $functional_clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
if {$::ppi_mode ne "func"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}
foreach clock [get_clocks *] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * [get_property $clock period]) / 1000.0}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# scan clock against the functional clocks
# Only the flow sees both through one root mux, with test_mode free. They never run together there, and a
# pixel clock edge timed against a scan clock edge would leave a few picoseconds.
if {$::ppi_mode eq "flow"} {
  foreach clock [dict keys $functional_clocks] {
    # one root mux selects either clock, never both
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks $clock]
  }
}

# scan paths between unrelated roots
# Only the flow times the functional clocks with scan_en free. The chains' lockup latches then join roots
# that share no functional path, and those shift paths are timed under scan_clk instead.
if {$::ppi_mode eq "flow"} {
  foreach {from to} {vid_clk pix_clk pix_clk vid_clk vid_clk ring_clk ring_clk vid_clk pix_clk ring_clk ring_clk pix_clk} {
    # shift paths only, timed under scan_clk
    set_false_path -from [get_clocks $from] -to [get_clocks $to]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan control
# Case analysis fixes the mode: functional with scan and test off, shift with both on, which puts scan_clk on
# every root. The flow leaves both inputs free so that shift paths get their hold repair.
if {$::ppi_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::ppi_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# scan segments between clock roots in functional mode
# Each lockup latch joins the end of one root's chain segment to the next root's first flop, and a chain
# may start on a video, pixel or ring flop. With scan_en held low nothing they pass is selected, and the
# roots they join share no functional path, so each such crossing is only bounded by the scan period.
# The chains are stitched after placement, so a synthesized netlist has no lockup latch yet.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {$::ppi_mode eq "func" && [llength $lockups]} {
  # scan data only, bounded by the scan clock's period
  set_max_delay 40.0 -ignore_clock_latency -through $lockups
  # scan data only, no hold relation
  set_false_path -hold -through $lockups
  # scan inputs into the first flops of the video, pixel and ring roots, bounded by the scan clock's period
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {vid_clk pix_clk ring_clk}]
  # scan inputs into those roots, no hold relation
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {vid_clk pix_clk ring_clk}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port groups
set video_inputs [get_ports {vid_tdata* vid_tvalid vid_tlast vid_tuser}]
set video_outputs [get_ports vid_tready]
set pixel_inputs [get_ports pix_tready]
set pixel_outputs [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set ring_inputs [get_ports {ring_rx_valid ring_rx_data*}]
set ring_outputs [get_ports {ring_tx_valid ring_tx_data*}]
set resets [get_ports {core_rst_n vid_rst_n pix_rst_n ring_rst_n}]

if {$::ppi_mode ne "shift"} {

  # video stream, vid_clk
  set outside [at_mean_arrival vid_clk]
  set_input_delay {*}$outside -max 7.0 $video_inputs
  set_input_delay {*}$outside -min 0.0 $video_inputs
  set_output_delay {*}$outside -max 7.0 $video_outputs
  set_output_delay {*}$outside -min 0.0 $video_outputs

  # pixel stream, pix_clk
  set outside [at_mean_arrival pix_clk]
  set_input_delay {*}$outside -max 8.4 $pixel_inputs
  set_input_delay {*}$outside -min 0.0 $pixel_inputs
  set_output_delay {*}$outside -max 8.4 $pixel_outputs
  set_output_delay {*}$outside -min 0.0 $pixel_outputs

  # register ring, ring_clk
  set outside [at_mean_arrival ring_clk]
  set_input_delay {*}$outside -max 50.0 $ring_inputs
  set_input_delay {*}$outside -min 0.0 $ring_inputs
  set_output_delay {*}$outside -max 50.0 $ring_outputs
  set_output_delay {*}$outside -min 0.0 $ring_outputs


  # scan ports, core_clk
  # Every chain ends on a core_clk register, and the scan inputs reach only the partitions' scan pins while
  # scan_en is low. The tester reads nothing in this mode, so half the period is left outside. The flow
  # times these ports against scan_clk instead.
  if {$::ppi_mode eq "func"} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
  }

  # raw resets
  # Each raw reset is asynchronous to every clock and reaches only its domain's reset synchronizer, which
  # releases it in its own clock. Its bound is its domain's period.
  dict for {clock period} $functional_clocks {
    set reset [get_ports [string map {_clk _rst_n} $clock]]
    # asynchronous reset assertion, bounded by its domain's period
    set_max_delay $period -ignore_clock_latency -from $reset
    # no hold relation to any clock
    set_false_path -hold -from $reset
  }

  # spoke handover, video to core
  # Toggles, the in-reset flag and the drop toggle pass through synchronizers, and the azimuth and heading
  # are held while the toggle settles. Each crossing is bounded by the faster clock's period, here and
  # below. The bounds name clocks rather than registers because scan replacement renames every flop.
  # synchronized toggles and held headers, vid_clk to core_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]

  # spoke handover, core to video
  # release toggle and core in-reset flag, core_clk to vid_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]

  # pixel FIFO, core to pixel
  # Gray write pointer, qualified FIFO words and the core in-reset flag, core_clk to pix_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

  # pixel FIFO, pixel to core
  # Gray read pointer and the pixel in-reset flag, pix_clk to core_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

  # register ring, ring to core
  # Request toggle with its held address, write flag and data, and the ring in-reset flag, ring_clk to core_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # register ring, core to ring
  # Acknowledge toggle with held read data and status, and the core in-reset flag, core_clk to ring_clk
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # asynchronous crossing, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

if {$::ppi_mode eq "shift"} {

  # tester ports, scan_clk
  # The tester drives and samples every port against scan_clk with the scan budget.
  set outside [at_mean_arrival scan_clk]
  set tester_inputs [concat [get_ports scan_in*] $video_inputs $pixel_inputs $ring_inputs $resets]
  set tester_outputs [concat [get_ports scan_out*] $video_outputs $pixel_outputs $ring_outputs]
  set_input_delay {*}$outside -max 10.0 $tester_inputs
  set_input_delay {*}$outside -min 0.0 $tester_inputs
  set_output_delay {*}$outside -max 10.0 $tester_outputs
  set_output_delay {*}$outside -min 0.0 $tester_outputs
}

if {$::ppi_mode eq "flow"} {

  # scan and mode ports, scan_clk
  # Test mode, scan enable and the scan data come from the tester, which drives and samples them against
  # scan_clk with the scan budget.
  set outside [at_mean_arrival scan_clk]
  set tester_inputs [get_ports {test_mode scan_en scan_in*}]
  set_input_delay {*}$outside -max 10.0 $tester_inputs
  set_input_delay {*}$outside -min 0.0 $tester_inputs
  set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
