# Timing report of a placed or routed database

# Run in openroad with REPORT_DB, REPORT_SDC and REPORT_VIEWS (a folder holding the partition's views at the
# top, or empty), and REPORT_SPEF for a routed database. The two corners are read as the flow reads them,
# parasitics come from the SPEF or are estimated from placement, and each corner is reported alone.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}

read_db $::env(REPORT_DB)

# read each corner's cells and macros
define_corners {*}[dict keys $corners]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set blocks [[$inst getMaster] getName] 1 }
}
dict for {corner names} $corners {
  lassign $names cells macro_corner
  read_liberty -corner $corner $platform/$cells.lib
  foreach block [dict keys $blocks] {
    if {[string match RM_IHPSG13_* $block]} {
      read_liberty -corner $corner $sram/${block}_$macro_corner.lib
    } else {
      read_liberty -corner $corner $::env(REPORT_VIEWS)/${block}_$corner.lib
    }
  }
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# summary by corner
dict for {corner names} $corners {
  set scene [sta::find_scene $corner]
  puts [format "summary %s setup_wns %.3f setup_tns %.2f hold_wns %.3f hold_tns %.2f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area

# worst paths at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
