# Release 1.3 functional ECO of the top level, fill and names

# Run by make ppi_top-fix-run, in a session of its own, on the result of the third repair round
# (flow/ppi_top/eco_fix_repair.tcl), which mends only slew and capacitance limits. It fills, gives the registers the new netlist's names, proves the
# netlist equal to the new one and writes the variant's fill stage.
set work_home $::env(WORK_HOME)
set base $::env(FIX_BASE)
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set work $::env(FIX_WORK)
read_db $work/repaired3.odb
set block [ord::get_db_block]
source $work/renames.tcl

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

# compare the clock nets' wires with release 1.2's, which the edit recorded
source flow/lib/eco_antennas.tcl
set kept 0
set changed {}
set in [open $work/clock_wires.txt]
while {[gets $in line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net ne "NULL" && [eco_wire_signature $net] eq [lrange $line 1 end]} { incr kept } else { lappend changed $name }
}
close $in
puts "eco: [expr {$kept + [llength $changed]}] clock nets, $kept with their release 1.2 wires, [llength $changed] routed again"
foreach name $changed { puts "eco: clock net $name routed again" }

# prove the finished netlist equal to the new one, as after the edit
write_verilog $work/finished.v
exec $::env(PYTHON) flow/lib/eco_plan.py --check $work/finished.v $::env(FIX_NETLIST) \
  --lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  --lib $::env(BANK_VIEWS)/ppi_bank_typ.lib --work $work/check_finish >@ stdout 2>@ stderr

# write the variant's fill stage
write_db $variant/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $variant/6_1_fill.sdc
puts "eco: wrote $variant/6_1_fill.odb"
