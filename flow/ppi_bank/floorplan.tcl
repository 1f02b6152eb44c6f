# Bank partition floorplan

source $::env(FLOW_LIB)/scan_replace.tcl

# find the central band between the macro rows
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ram_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getHeight] / double($units)}]
set band_low [expr {[$core yMin] / double($units) + $ram_height + 20.0}]
set band_high [expr {[$core yMax] / double($units) - $ram_height - 20.0}]
set band_span [expr {$band_high - $band_low}]
puts "floorplan: band from $band_low to $band_high um"

# place pins on the east edge in the band
# The readout group is lowest, the clock and control in the middle and the update and sweep inputs on top. The
# mirrored copies at the top then face the spine with the same order.
proc band_region {from to} {
  upvar 1 band_low low band_span span
  return "right:[expr {$low + $from * $span}]-[expr {$low + $to * $span}]"
}
set readout [get_ports {rd_valid rd_word* rd_credit rd_resp_valid rd_resp_data*}]
set control [get_ports {core_clk core_rst_n test_mode scan_en scan_in* scan_out* bank_idle}]
set operations [get_ports {upd_* swp_*}]
set_io_pin_constraint -region [band_region 0.05 0.45] -pin_names $readout
set_io_pin_constraint -region [band_region 0.47 0.53] -pin_names $control
set_io_pin_constraint -region [band_region 0.55 0.95] -pin_names $operations
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 \
  -group_pins [get_ports rd_resp_data*] -group_pins [get_ports swp_arg*]
