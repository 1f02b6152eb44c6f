# Top level abstract

# Run in openroad once for each corner (ABSTRACT_CORNER slow, typ or fast), because with several corners
# loaded the fast view takes the slow corner's clock-to-output. ABSTRACT_VIEW lef writes the LEF alone.
set signoff_dir $::env(TOP_DIR)
set out_dir $::env(ABSTRACT_DIR)
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macros slow_1p08V_125C extraction slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C macros typ_1p20V_25C extraction typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macros fast_1p32V_m55C extraction fast_1p32V_m40C}
}

# read the signed-off layout
# The sign-off folder's copy has its names in the form that the sign-off extraction uses.
read_db $signoff_dir/layout/final.odb
file mkdir $out_dir
if {[info exists ::env(ABSTRACT_VIEW)] && $::env(ABSTRACT_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ppi_top.lef
  puts "top_abstract: ppi_top.lef from $signoff_dir/layout/final.odb"
  exit 0
}
set corner $::env(ABSTRACT_CORNER)
if {![dict exists $corners $corner]} { error "top_abstract: unknown corner $corner" }

# read this corner's libraries, the partition's view among them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $corners $corner cells].lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corners $corner macros].lib
}
read_liberty $::env(BANK_VIEWS)/ppi_bank_$corner.lib

# annotate the sign-off extraction of this corner
set spef $signoff_dir/parasitics/[dict get $corners $corner extraction].spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# read the functional constraints without port drivers and loads
# The chip brings its own. A driving cell would stay in every input arc, and write_timing_model, which is
# meant to set the loads aside, still counts them into the clock-to-output of an annotated net, so that the
# chip's load would count twice.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command handoff_$command
  proc $command {args} {}
}
read_sdc constraints/ppi_top_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename handoff_$command $command
}
set_propagated_clock [all_clocks]

# write the timing model
write_timing_model -library_name ppi_top_$corner -cell_name ppi_top $out_dir/ppi_top_$corner.lib
puts "top_abstract: ppi_top_$corner.lib from $signoff_dir/layout/final.odb and [file tail $spef]"
