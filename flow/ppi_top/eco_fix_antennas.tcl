# Release 1.3 functional ECO of the top level, antennas of the routed edit

# Run by make ppi_top-fix-run on the routed edit after the fanout split of flow/ppi_top/eco_fix_split.tcl, in a
# session of its own, so that the sign-off extraction that follows sees the diodes and the nets that they
# reroute: on an earlier attempt a copied net read 296 fF before the antenna rounds, and 403 fF at sign-off
# after two diodes went on it and it was routed again.
set work_home $::env(WORK_HOME)
set work $::env(FIX_WORK)
set_thread_count $::env(NUM_CORES)
read_db $work/split.odb
source flow/lib/eco_antennas.tcl
# diodes beside partition and SRAM pins whose nets the fanout split moved
set pin_diodes [eco_macro_pin_diode_round eco_fix_pin_diode_ [eco_read_clock_nets $work/clock_nets.txt] \
  $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt]
puts "eco: $pin_diodes diodes beside partition and SRAM pins after the split"
set diodes [eco_antenna_rounds eco_fix_diode_ $work/antenna.rpt \
  $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt]
puts "eco: $diodes antenna diodes added to the routed edit"
write_db $work/antennas.odb
puts "eco: wrote $work/antennas.odb"
