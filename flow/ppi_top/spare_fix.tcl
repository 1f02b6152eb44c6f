# Top spare ECO, sign-off DRC fix

# The kit's deck found one Metal2 corner spacing of 0.205 um (M2.b) inside a tie net of cluster 28, where
# the router had left jogs of 5 nm in its patch at the tie's pin. The router's own rules pass it, so the
# net's wiring is destroyed and routed again on the released routing of every other net.
set nets {spare_c28_tie_5_lo}
set work_home $::env(WORK_HOME)
set start $work_home/results/ihp-sg13g2/ppi_top/spare
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set_thread_count $::env(NUM_CORES)
file mkdir $variant
read_db $start/6_final.odb
set block [ord::get_db_block]

# open the global routing
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# drop the listed nets' wiring
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "spare fix: no net $name" }
  odb::dbWire_destroy [$net getWire]
  puts "spare fix: $name to route again"
}

# route them
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt
if {[check_antennas -verbose]} { error "spare fix: antenna violations on the rerouted nets" }

# write the variant's fill stage
write_db $variant/6_1_fill.odb
file copy -force $start/6_1_fill.sdc $variant/6_1_fill.sdc
puts "spare fix: wrote $variant/6_1_fill.odb"
