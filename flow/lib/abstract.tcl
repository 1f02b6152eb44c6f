# Partition abstract

# Run in openroad once for each corner, with ABSTRACT_DB, ABSTRACT_CORNER and ABSTRACT_DIR, because with
# several corners loaded the fast view takes the slow corner's clock-to-output. The views are written from
# the flow constraints without port drivers, which write_timing_model would count into every arc.
set corner $::env(ABSTRACT_CORNER)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# read the database and this corner's views
read_db $::env(ABSTRACT_DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macro_corner.lib
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# constrain and annotate
# A routed database is annotated with the sign-off extraction of this corner where ABSTRACT_SPEF_DIR names
# it, else with the flow's own.
set spef [file rootname $::env(ABSTRACT_DB)].spef
if {[info exists ::env(ABSTRACT_SPEF_DIR)]} {
  set spef $::env(ABSTRACT_SPEF_DIR)/[string map {m55C m40C} $macro_corner].spef
  if {![file exists $spef]} { error "abstract: no parasitics at $spef" }
}
set routed [file exists $spef]
set ::clock_tree_built [expr {![string match 3_* [file tail $::env(ABSTRACT_DB)]]}]
set ::ppi_mode abstract
source constraints/ppi_bank.sdc
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# write the views
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ppi_bank_$corner -cell_name ppi_bank $::env(ABSTRACT_DIR)/ppi_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ppi_bank.lef
}
puts "abstract: ppi_bank $corner view from $::env(ABSTRACT_DB) and [file tail $spef]"
