# Release 1.3 functional ECO of the top level, antennas and fill

# Run by make ppi_top-fix-run on the routed edit that flow/ppi_top/eco_fix.tcl saved, after the fanout split of
# flow/ppi_top/eco_fix_split.tcl.
set work_home $::env(WORK_HOME)
set base $::env(FIX_BASE)
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set work $::env(FIX_WORK)
set_thread_count $::env(NUM_CORES)
read_db $work/split.odb
set block [ord::get_db_block]
source $work/renames.tcl

# repair antennas with a margin, as the closure round does
# The router's own check passed rerouted nets that sign-off's deck put over the limit, so each repair takes a
# 30% margin and up to two more rounds, each after a detailed route.
set_routing_layers -signal Metal2-Metal5
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas -ratio_margin 30 -iterations 3]} break
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt
}
if {[check_antennas]} { error "eco: antenna violations remain after repair" }

# fill and connect
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# take the new netlist's register names
# Synthesis names a flop by its kind, so a register that lost its reset has a new name. Names change no
# wire, so they come last.
foreach rename $plan_renames {
  lassign $rename old new
  set inst [$block findInst $old]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $old]] }
  if {$inst eq "NULL"} { error "eco: no register $old to rename" }
  if {[$inst getName] ne $old} { set new [string map {[ \\[ ] \\]} $new] }
  $inst rename $new
  puts "eco: renamed $old to $new"
}

# write the variant's fill stage
write_db $variant/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $variant/6_1_fill.sdc
puts "eco: wrote $variant/6_1_fill.odb"
