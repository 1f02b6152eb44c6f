# Port arcs of a Liberty view against the level's timing

# One session per side at one corner. ARCS_SIDE reference runs in openroad and reads the level's sign-off
# database with its sign-off extraction, as the sign-off does. ARCS_SIDE model runs in sta and reads the
# level's Liberty view inside a wrapper with the level's ports, then compares its figures with the reference
# side's.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting ARCS_LEVEL ppi_top]
set corner [setting ARCS_CORNER slow]
set side [setting ARCS_SIDE reference]
set views [setting ARCS_VIEWS build/handoff]
set work [setting ARCS_WORK $views/compare]
set signoff_dir [setting [expr {$level eq "ppi_bank" ? "BANK_DIR" : "TOP_DIR"}] build/signoff/$level]

# A view may differ from its level by the 50 ps hold uncertainty at most, the margin that every hold check
# keeps for what the analysis does not see, since a chip-level hold check trusts the view's figures.
set tolerance [setting ARCS_TOLERANCE 0.050]
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macros slow_1p08V_125C extraction slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C macros typ_1p20V_25C extraction typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macros fast_1p32V_m55C extraction fast_1p32V_m40C}
}
set representative {
  ppi_bank {core_rst_n upd_valid upd_word[0] upd_nibble[0] upd_value[0] swp_valid swp_op[0] swp_word[0]
    swp_arg[0] rd_valid rd_word[0] scan_in[0] upd_credit swp_credit rd_credit rd_resp_valid rd_resp_data[0]
    bank_idle scan_out[0]}
  ppi_top {core_rst_n vid_rst_n vid_tdata[0] vid_tvalid vid_tlast vid_tuser vid_tready pix_tready pix_tdata[0]
    pix_tvalid pix_tlast pix_tuser ring_rx_valid ring_rx_data[0] ring_tx_valid ring_tx_data[0] scan_in[0]
    scan_in[4] scan_out[0] scan_out[4]}
}
set netlist $signoff_dir/layout/final.v
file mkdir $work
set stem $work/${level}_$corner
puts "port_arcs: $level, $corner corner, $side side"

if {$side eq "reference"} {

  # read the level's database and extraction as sign-off read them
  read_liberty [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/[dict get $corners $corner cells].lib
  foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corners $corner macros].lib
  }
  if {$level eq "ppi_top"} {
    read_liberty $views/ppi_bank/ppi_bank_$corner.lib
  }
  read_db $signoff_dir/layout/final.odb
  set spef $signoff_dir/parasitics/[dict get $corners $corner extraction].spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "port_arcs: $signoff_dir/layout/final.odb with $spef"

} else {

  # wrap the view in a module with the level's ports
  set model $views/$level/${level}_$corner.lib
  if {![file readable $model]} {
    puts "FAIL port_arcs $level $corner: no view at $model"
    exit 1
  }
  read_liberty $model
  set declarations {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      dict set declarations $name "$direction $range"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  set wrapper $work/${level}_${corner}_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_wrapper ([join [dict keys $declarations] {, }]);"
  dict for {name declaration} $declarations { puts $stream "  $declaration $name;" }
  puts $stream "  $level u_model ([join [lmap name [dict keys $declarations] {string cat .$name ($name)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_wrapper
  puts "port_arcs: $model in $wrapper"
}

# read the view's constraints without port delays, drivers and derates
# Both sides read the constraints that the view was written from and time every port from a zero delay at
# its clock, so the figures compare like with like. The partition's view is written from its abstract constraints, with scan_en and test_mode free, and the
# top's from its functional ones. Port delays count from a register's clock pin, which the model does not
# have, and the views are written without drivers and derates. The outputs keep their 10 fF load, which
# the model adds through its load tables.
set ::clock_tree_built 1
set ::handoff_skipped {set_input_delay set_output_delay set_driving_cell set_timing_derate}
foreach command $::handoff_skipped {
  rename $command handoff_$command
  proc $command {args} {}
}
if {$level eq "ppi_bank"} {
  set ::ppi_mode abstract
  read_sdc constraints/ppi_bank.sdc
} else {
  read_sdc constraints/ppi_top_func.sdc
}
foreach command $::handoff_skipped {
  rename $command {}
  rename handoff_$command $command
}
set_propagated_clock [all_clocks]

# time every port from its own clock
# A port belongs to the clock of its prefix (vid_, pix_, ring_), and all others to core_clk.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set probed {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_names || $direction ni {input output}} continue
  set clock core_clk
  set prefix [lindex [split $name _] 0]
  if {"${prefix}_clk" in $clock_names} { set clock ${prefix}_clk }
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
  lappend probed $name
}

# measure each port as write_timing_model counts it
# An input's setup figure is its data arrival less the capture clock's insertion plus the check, and its hold
# figure the reverse, the largest of each over the port's endpoints for each capture clock. An output's
# figures are the latest and earliest data arrival for each launch clock.
proc clock_name {clock} { expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]} }
set figures {}
foreach name $probed {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
        # An antenna diode's pin has no timing check; a max delay from the port still ends there, with no
        # clock, and no view can carry that figure.
        if {[get_property [get_cells -of_objects [$end pin]] ref_name] eq "sg13g2_antennanp"} continue
        set arrival [$end data_arrival_time]
        set insertion [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {1e9 * ($check eq "setup" ? $arrival - $insertion + $margin : $insertion - $arrival + $margin)}]
        set key [list $name $check [clock_name [get_property $end endpoint_clock]]]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} { dict set figures $key $value }
      }
    }
  } else {
    foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
      foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 8 -endpoint_path_count 8] {
        set value [expr {1e9 * [$end data_arrival_time]}]
        set key [list $name $check [clock_name [get_property $end startpoint_clock]]]
        if {![dict exists $figures $key]} {
          dict set figures $key $value
        } elseif {$delay eq "max"} {
          dict set figures $key [expr {max($value, [dict get $figures $key])}]
        } else {
          dict set figures $key [expr {min($value, [dict get $figures $key])}]
        }
      }
    }
  }
}
set stream [open $stem.$side.tsv w]
dict for {key value} $figures { puts $stream [join [concat $key [format %.4f $value]] \t] }
close $stream
puts "port_arcs: [dict size $figures] figures of [llength $probed] ports in $stem.$side.tsv"

# report the representative ports in full
foreach name [dict get $representative $level] {
  set port [get_ports -quiet $name]
  if {![llength $port]} continue
  if {[get_property $port direction] eq "input"} {
    report_checks -from $port -path_delay min_max -format full_clock_expanded -digits 3
  } else {
    report_checks -to $port -path_delay min_max -format full_clock_expanded -digits 3
  }
}
if {$side eq "reference"} { exit 0 }

# compare with the reference side
set reference {}
if {![file readable $stem.reference.tsv]} {
  puts "FAIL port_arcs $level $corner: no reference figures at $stem.reference.tsv"
  exit 1
}
set stream [open $stem.reference.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name check clock value
  dict set reference [list $name $check $clock] $value
}
close $stream
proc figure {value pattern} {
  if {$value eq ""} { return none }
  return [format $pattern $value]
}
set failures {}
set worst 0.0
set worst_key ""
set rows {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  lassign $key name check clock
  set expected [expr {[dict exists $reference $key] ? [dict get $reference $key] : ""}]
  set found [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
  if {$expected eq "" || $found eq ""} {
    lappend failures "$name $check $clock: [expr {$expected eq "" ? "only in the model" : "missing from the model"}]"
    set difference ""
  } else {
    set difference [expr {$found - $expected}]
    if {abs($difference) > $worst} {
      set worst [expr {abs($difference)}]
      set worst_key $key
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s %s: model %.3f ns, reference %.3f ns" $name $check $clock $found $expected]
    }
  }
  if {$name in [dict get $representative $level] || ($difference ne "" && abs($difference) > $tolerance)} {
    lappend rows [list $name [string map {_ " "} $check] $clock [figure $expected %.3f] [figure $found %.3f] \
      [figure $difference %+.3f]]
  }
}

# write the table
set widths {28 22 10 12 12 12}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [setting ARCS_TABLE $stem.rst]
set stream [open $table w]
set title "$level port arcs, $corner corner"
puts $stream "$title\n[string repeat - [string length $title]]\n"
set constraints [expr {$level eq "ppi_bank" ? "the abstract constraints (scan_en and test_mode free)" : "the functional constraints"}]
puts $stream "[file tail $model] against the sign-off database of $level with the extraction\
[dict get $corners $corner extraction], under $constraints, every port timed from a zero delay at its clock,\
without drivers and derates. Setup and hold are the times before and after the clock edge at the pin,\
clock to output the data arrival, in ns. [dict size $reference] reference figures of [llength $probed] ports\
are compared, the worst difference is [format %.3f $worst] ns[expr {$worst_key ne "" ? " ([join $worst_key { }])" : ""}]\
and the tolerance [format %.3f $tolerance] ns. The table lists the representative ports and every figure over the\
tolerance.\n"
puts $stream $rule
puts $stream [string trimright [join [lmap text {port figure clock reference model difference} width $widths {format %-*s $width $text}] "  "]]
puts $stream $rule
foreach row $rows {
  puts $stream [string trimright [join [lmap text $row width $widths {format %-*s $width $text}] "  "]]
}
puts $stream "$rule\n"
close $stream
puts "port_arcs: table in $table"

# judge
foreach failure $failures { puts "port_arcs: over tolerance or unmatched: $failure" }
puts [format "%s port_arcs %s %s: %d figures of %d ports, worst difference %.3f ns%s, %d over %.3f ns or unmatched" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $corner [dict size $reference] [llength $probed] $worst \
  [expr {$worst_key ne "" ? " at [join $worst_key { }]" : ""}] [llength $failures] $tolerance]
exit [expr {[llength $failures] > 0}]
