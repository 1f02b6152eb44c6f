# Constraint check of a placed database

# Run in openroad with CHECK_DB and CHECK_SDC. Reads the slow corner, the flow constraints and placement
# parasitics, and fails on an unconstrained endpoint, an unclocked register or a combinational loop. A
# constraint that matches nothing shows as an STA warning in this log, which the make target rejects.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_db $::env(CHECK_DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && ![info exists read($master)]} {
    read_liberty $sram/${master}_slow_1p08V_125C.lib
    set read($master) 1
  }
}
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# report what is left unconstrained
set report [file rootname $::env(CHECK_DB)]_setup_check.txt
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set stream [open $report]
set found [string trim [read $stream]]
close $stream
if {$found ne ""} {
  puts $found
  puts "check_constraints: FAIL, see $report"
  exit 1
}
puts "check_constraints: PASS, every endpoint constrained and every register clocked"
