# Top level floorplan

source $::env(FLOW_LIB)/scan_replace.tcl

# outline of the T-shaped top region
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low_x [expr {[$core xMin] / double($units)}]
set core_low_y [expr {[$core yMin] / double($units)}]
set core_high_x [expr {[$core xMax] / double($units)}]
set core_high_y [expr {[$core yMax] / double($units)}]
set strip_top [expr {$core_low_y + $::env(STRIP_HEIGHT)}]
puts "floorplan: south strip up to $strip_top um"

# place pins by edge
# Video enters on the west end of the strip and pixels leave on its east end. Clocks, resets, the ring and
# scan sit on the south edge from the spine's foot eastwards, where their logic is and the spoke RAMs are not.
set middle [expr {($core_low_x + $core_high_x) / 2}]
set video [get_ports {vid_*}]
set pixel [get_ports {pix_*}]
set south [get_ports {core_clk core_rst_n ring_* scan_* test_mode}]
set_io_pin_constraint -region "left:[expr {$core_low_y + 20}]-[expr {$strip_top - 20}]" -pin_names $video
set_io_pin_constraint -region "right:[expr {$core_low_y + 20}]-[expr {$strip_top - 20}]" -pin_names $pixel
set_io_pin_constraint -region "bottom:[expr {$middle - 60}]-[expr {$middle + 1340}]" -pin_names $south
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 \
  -group_pins [get_ports vid_tdata*] -group_pins [get_ports pix_tdata*] \
  -group_pins [get_ports ring_rx_data*] -group_pins [get_ports ring_tx_data*]
