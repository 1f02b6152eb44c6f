# Flat timing across the hierarchy

# take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# stop on a missing or wrong input
proc fail_input {text} {
  puts "FAIL $::flat_check: $text"
  exit 1
}

# take the mode and the corner
# A session times one mode (MODE func or shift) at one corner (CORNER slow, fast or typical). Other scripts set
# flat_only_load and source this file to get the loaded session alone.
if {![info exists flat_check]} { set flat_check flat_timing }
set mode [setting MODE func]
set corner [setting CORNER slow]
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macros slow_1p08V_125C extraction slow_1p08V_125C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macros fast_1p32V_m55C extraction fast_1p32V_m40C}
  typical {cells sg13g2_stdcell_typ_1p20V_25C macros typ_1p20V_25C extraction typ_1p20V_25C}
}
if {![dict exists $corners $corner]} { fail_input "unknown corner $corner" }
if {$mode ni {func shift}} { fail_input "unknown mode $mode" }

# find the views
# Each level's views come from its sign-off folder (BANK_DIR, TOP_DIR) unless BANK_NETLIST, TOP_NETLIST,
# BANK_SPEF or TOP_SPEF name a file, and a missing view fails the run. TOP_SPEF=none, for a top that is not
# routed yet, or ESTIMATE set to a reason gives the figures and fails.
set extraction [dict get $corners $corner extraction]
set bank_dir [setting BANK_DIR build/signoff/ppi_bank]
set top_dir [setting TOP_DIR build/signoff/ppi_top]
set views [dict create \
  "partition netlist" [setting BANK_NETLIST $bank_dir/layout/final.v] \
  "top netlist" [setting TOP_NETLIST $top_dir/layout/final.v] \
  "partition parasitics" [setting BANK_SPEF $bank_dir/parasitics/$extraction.spef] \
  "top parasitics" [setting TOP_SPEF $top_dir/parasitics/$extraction.spef] \
  "cell library" [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/[dict get $corners $corner cells].lib]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  dict set views "$master library" $sram/${master}_[dict get $corners $corner macros].lib
}
set estimate [setting ESTIMATE ""]
dict for {what path} $views {
  if {$what eq "top parasitics" && $path eq "none"} {
    set estimate "the top has no parasitics"
    continue
  }
  if {![file readable $path]} { fail_input "no $what at $path" }
  puts "$flat_check: $what $path"
}

# read the libraries of one corner
define_corners $corner
foreach what [dict keys $views *library] {
  read_liberty [dict get $views $what]
}

# link the top with the partition netlist
# No Liberty view of ppi_bank is read, so each u_bankN links to the partition's own netlist.
read_verilog [dict get $views "partition netlist"]
read_verilog [dict get $views "top netlist"]
link_design ppi_top
set partitions [get_cells -quiet {u_bank0 u_bank1 u_bank2 u_bank3}]
if {[llength $partitions] != 4} { fail_input "the top has [llength $partitions] of the four partition instances" }
foreach partition $partitions {
  set name [get_full_name $partition]
  if {![get_property $partition is_hierarchical]} { fail_input "$name is not linked to the partition netlist" }
  puts "$flat_check: $name has [llength [get_cells -quiet $name/*]] cells"
}

# read the parasitics of each level
if {[dict get $views "top parasitics"] ne "none"} {
  read_spef [dict get $views "top parasitics"]
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] [dict get $views "partition parasitics"]
}

# read the top's constraints for the mode
set ::clock_tree_built 1
read_sdc constraints/ppi_top_$mode.sdc
set_propagated_clock [all_clocks]
puts "$flat_check: mode $mode, corner $corner, clocks [lmap clock [all_clocks] {get_full_name $clock}]"
report_parasitic_annotation

# name the macros for the clock arrival helper
# The sign-off tool leaves macros out of the mean clock arrival. Without a database, sta cannot tell a macro
# from a register, so the two RAM masters are named here. The SDC sources the helper afresh, so its port
# budgets still count the 18 RAM clock pins into the mean, which moves it by about 1 ps.
proc ::clock_arrival::macros {} { return {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} }

if {[info exists flat_only_load] && $flat_only_load} return

# report the worst paths
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3

# report the worst paths across the partition boundary
set into [get_pins -of_objects $partitions -filter "direction == input"]
set out_of [get_pins -of_objects $partitions -filter "direction == output"]
foreach {label pins} [list "into the partitions" $into "out of the partitions" $out_of] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "$flat_check: no $check path $label"
      continue
    }
    set worst [lindex $ends 0]
    puts [format "%s: %s %s, slack %.3f ns, %s to %s" $flat_check $check $label \
      [expr {[get_property $worst slack]}] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 -group_path_count 1 \
      -sort_by_slack
  }
}

# judge the slack
set figures {}
foreach {check side} {setup max hold min} {
  dict set figures $check wns [worst_slack -$side]
  dict set figures $check tns [total_negative_slack -$side]
}
set failed [expr {$estimate ne "" || [dict get $figures setup wns] < 0 || [dict get $figures hold wns] < 0}]
puts [format "%s %s %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns%s" \
  [expr {$failed ? "FAIL" : "PASS"}] $flat_check $mode $corner \
  [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures hold wns] [dict get $figures hold tns] \
  [expr {$estimate ne "" ? ", estimate: $estimate" : ""}]]
exit $failed
