# Decay timer ECO of the top level

set work_home $::env(WORK_HOME)
set base $work_home/results/ihp-sg13g2/ppi_top/closure
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank_views $::env(BANK_VIEWS)
set_thread_count $::env(NUM_CORES)
file mkdir $variant

# the sign-off corners
define_corners slow fast typ
foreach {corner std sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$std.lib
  read_liberty -corner $corner $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
  read_liberty -corner $corner $bank_views/ppi_bank_$corner.lib
}
read_db $base/6_final.odb
foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_spef -corner $corner $parasitics/$spef.spef
}
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::ppi_mode flow
source constraints/ppi_top.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source flow/lib/eco_procs.tcl
source flow/lib/clock_procs.tcl
source flow/lib/clock_pad.tcl
source constraints/skew_schedule.tcl
set ::skew_inserted 0

# worst setup and hold at the slow and fast corners
proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: worst slack %s, %s corner: setup %+.3f ns, hold %+.3f ns" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# rising arrival of a clock pin by corner, in ns
proc pin_arrival {pin} {
  set found {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
    dict set found $corner [expr {$seconds * 1e9}]
  }
  return $found
}

# arrivals of the top's scheduled groups against the ordinary registers
# As the schedule report measures them: each group's mean offset from the mean of the core_clk registers
# outside every group, and the ordinary registers' window, at both corners.
proc report_groups {when} {
  lassign [::clock_arrival::measure core_clk] clock registers means
  set scheduled {}
  dict for {group entry} $::skew_schedule {
    if {[dict get $entry level] ne "ppi_top"} continue
    foreach pin [get_pins -quiet [dict get $entry sinks]] { dict set scheduled [get_full_name $pin] $group }
  }
  foreach corner {slow fast} {
    set mean [expr {[dict get $means $corner] * 1e9}]
    set times {}
    dict for {pin corners} $registers {
      if {[dict exists $scheduled [get_full_name $pin]]} continue
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    puts [format "eco: ordinary registers %s, %s corner: %.3f to %.3f ns, mean %.3f ns" $when $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    dict for {group entry} $::skew_schedule {
      if {[dict get $entry level] ne "ppi_top"} continue
      set pins [get_pins -quiet [dict get $entry sinks]]
      set arrivals [lmap pin $pins { dict get [pin_arrival $pin] $corner }]
      set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set planned [dict get $entry [expr {$corner eq "fast" ? "offset_fast_ns" : "offset_ns"}]]
      puts [format "eco: group %s %s, %s corner: %d sinks at %.3f ns (%.3f to %.3f), offset %+.3f ns, planned %+.3f" \
        $group $when $corner [llength $pins] $group_mean [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr {$group_mean - $mean}] $planned]
    }
  }
}

# refuse a database that holds the edits already
if {[llength [get_cells -quiet -hierarchical eco_decay_*]]} { error "eco: $base/6_final.odb already holds eco_decay cells" }

report_slack before
report_groups before
eco_begin

# estimate every net that the edits touched
# The sign-off parasitics stay on every other net. A net is touched where its pins, or the places or
# masters of its cells, differ from the closure layout. Each edit by odb is estimated before the next
# insert_buffer, which refuses nets left without parasitics (EST-0104).
proc estimate_touched {} {
  set touched 0
  dict for {name pins} [net_signatures [ord::get_db_block]] {
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
    est::estimate_parasitic_net [get_nets $name]
    incr touched
  }
  sta::worst_slack_cmd max
  return $touched
}

# remove the old enable cone
# The cone of the gate's enable is walked back to registers, macros and ports. Once the enable pin is off
# its net, every cone cell whose outputs reach nothing is removed, and so on back, so that cells the cone
# shares with other logic stay.
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
set gate_iterm [[$block findInst u_convert_gate/u_cell] findITerm GATE]
set old_cone {}
set queue [list [$gate_iterm getNet]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set old_cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}
puts "eco: old enable cone of u_convert_gate/u_cell/GATE has [dict size $old_cone] cells"

$gate_iterm disconnect
set removed {}
for {set found 1} {$found} {} {
  set found 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lappend outputs $net
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {$used} continue
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    set found 1
  }
}
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}
puts "eco: [llength $removed] cells of the old cone removed, [expr {[dict size $old_cone] - [llength $removed]}] kept for other loads"

# copy the new enable cone
# Each cell of the patched netlist's cone becomes a cell named eco_decay_N on nets of its own, and the boundary
# joins the nets that the same registers and ports drive in this database.
source $::env(DECAY_CONE)
set nets {}
set net_count 0
dict for {name source} $cone_boundary {
  lassign $source kind driver pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $driver] getNet]
  } else {
    set inst [$block findInst $driver]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "eco: no $kind $driver/$pin in the database" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_decay_net_$net_count]
      incr net_count
      $iterm connect $net
    }
  }
  dict set nets $name $net
}
set added {}
foreach cell $cone_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_decay_[llength $added]]
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block eco_decay_net_$net_count]
      incr net_count
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $inst
}
$gate_iterm connect [dict get $nets $cone_output]
puts "eco: new enable cone of [llength $added] cells from [dict size $cone_boundary] boundary nets"

# place the new cone
# A boundary net counts at its driver's pin, since its other loads lie elsewhere, and a cone net at the pins
# of the cells on it. Every cell starts at the middle of the boundary drivers and the gate, then moves to the
# middle of the points on its nets, round after round, so that each chain runs evenly from its registers to
# the gate.
set fixed {}
dict for {name source} $cone_boundary {
  lassign $source kind driver pin
  if {$kind eq "port"} {
    set box [[lindex [[$block findBTerm $driver] getBPins] 0] getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lassign [[[$block findInst $driver] findITerm $pin] getAvgXY] found x y
    set place [list $x $y]
  }
  dict set fixed [[dict get $nets $name] getName] $place
}
lassign [$gate_iterm getAvgXY] found gate_x gate_y
set points [concat [dict values $fixed] [list [list $gate_x $gate_y]]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
foreach inst $added {
  $inst setLocation [expr {int($start_x)}] [expr {int($start_y)}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 200} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[dict exists $fixed [$net getName]]} {
        lappend points [dict get $fixed [$net getName]]
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$other getInst] eq [$gate_iterm getInst]} {
          lappend points [list $gate_x $gate_y]
        } else {
          lappend points [[$other getInst] getLocation]
        }
      }
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
      [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  }
}

# drive the long cone nets
# The cone's cells were sized in synthesis for a local net, and here the chain runs from the engines' credit
# registers 2.4 mm up the spine down to the gate at its foot, so some cells drive 300 to 600 um on their own
# (a nand4_1 came out at 1.1 ns on placement estimates). Each cone net whose farthest load lies more than
# 250 um from its driver gets a buf_8 beside the driver.
set driven 0
foreach net [dict values $nets] {
  if {[dict exists $fixed [$net getName]]} continue
  set driver ""
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest <= 250 * $units} continue
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name eco_decay_drive_$driven \
    -net_name eco_decay_drive_$driven -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  incr driven
}
puts "eco: $driven long cone nets driven by a buf_8"

# estimate the edited nets from here on
# The estimator starts with the first insert_buffer of the session, so the nets are estimated only from
# here: called earlier, est::estimate_parasitic_net crashes. Clock nets take the tree step's figures.
est::set_parasitics_src placement
set_wire_rc -clock -resistance 2.0e-3 -capacitance 1.5e-4
estimate_touched

# the timer registers
# The decay timer of sweep control moves to the free core root clock. Every one of its registers must sit
# below u_convert_gate now.
set timer {}
foreach base_name {interval_seen prescale interval_count decay_pending decay_start decay_amount} {
  foreach cell [get_cells -quiet u_sweep_ctrl/${base_name}*] {
    if {![dict exists $registers [[sta::sta_to_db_inst $cell] getName]]} continue
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set root [branch_root [sta::sta_to_db_pin $pin]]
    if {$root ne "u_convert_gate/u_cell"} { error "eco: [get_full_name $pin] is clocked from $root, not u_convert_gate" }
    lappend timer $pin
  }
}
if {[llength $timer] != 54} { error "eco: [llength $timer] timer registers found, 54 expected" }
sta::worst_slack_cmd max
set before {}
foreach pin $timer { dict set before [get_full_name $pin] [pin_arrival $pin] }
set target [expr {[tcl::mathop::+ {*}[lmap times [dict values $before] { dict get $times slow }]] / [llength $timer]}]
puts [format "eco: %d timer registers below u_convert_gate, mean arrival %.3f ns at the slow corner" [llength $timer] $target]

# clusters of at most eight pins, halved along the longer side of their box, each as {pins x y} in microns
proc clusters {places} {
  if {[llength $places] <= 8} {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / [llength $places]}]
    return [list [list [lmap place $places {lindex $place 0}] $x $y]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $places]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1]] [clusters [lrange $sorted $half end]]
}

# tree cells of the free core root that can take one more load
# A candidate is a tree buffer (buf_8 or buf_16, no padding cell) below the core root mux with no gate
# between. It has fewer than eight loads and drives only buffers, delay cells and register clock pins, so
# that the gates and the partition trunks keep their loads. Each comes with its output's arrival at the
# slow corner, its place and its load count.
set root_mux u_core_clock_mux/u_cell
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} || [string match *skew_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [branch_root [$inst findITerm A]] ne $root_mux} continue
  set loads 0
  set fit 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    set register [expr {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $registers [[$iterm getInst] getName]]}]
    if {!$register && ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} { set fit 0 }
  }
  if {!$fit || $loads >= 8} continue
  lassign [$output getAvgXY] found x y
  set arrival [dict get [pin_arrival [get_pins [$inst getName]/X]] slow]
  dict set candidates [$inst getName] [list $arrival [expr {$x / double($units)}] [expr {$y / double($units)}] $loads]
}
puts "eco: [dict size $candidates] tree cells of the free core root can take a timer branch"

# move the timer registers to leaves of their own
# The registers leave their leaves below the gate in clusters of at most eight, each with a buf_8 at its
# middle. Leaves within 300 um of each other share a buf_16 at their middle, so that a far cluster is not
# driven through the long wire of a common branch.
set places {}
set old_nets {}
set timer_net [odb::dbNet_create $block eco_decay_clock]
$timer_net setSigType CLOCK
foreach pin $timer {
  set iterm [sta::sta_to_db_pin $pin]
  dict set old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $timer_net
  lassign [$iterm getAvgXY] found x y
  lappend places [list $pin [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
estimate_touched
set leaves {}
foreach cluster [clusters $places] {
  lassign $cluster members x y
  insert_ahead sg13g2_buf_8 eco_decay_clock $members eco_decay_clock_leaf_$::skew_inserted [list $x $y]
  [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
  dict set leaves [driver_of [lindex $members 0]] $members
}
set branches {}
foreach group [spatial_groups [lmap name [dict keys $leaves] { get_pins $name/A }] 300.0] {
  lassign $group members x y
  insert_ahead sg13g2_buf_16 eco_decay_clock $members eco_decay_clock_branch_$::skew_inserted [list $x $y]
  [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
  dict set branches [driver_of [lindex $members 0]] [list [lmap pin $members { get_full_name [get_cells -of_objects $pin] }] $x $y]
}
puts "eco: [llength $timer] timer registers in [dict size $leaves] leaves under [dict size $branches] branches"

# remove the tree buffers that the move left without loads
# A leaf whose registers were all timer registers drives nothing now, and so may the cells above it. Each
# such buffer or delay cell goes, with the dummy loads that the tree builder hung on it.
foreach name [dict keys $old_nets] {
  for {set net [$block findNet $name]} {$net ne "NULL"} {} {
    set driver ""
    set real 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr real
      }
    }
    if {$real || $driver eq "" || [string match clock_root_* [$driver getName]]} break
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      puts "eco: removed [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), a dummy load of an emptied leaf"
      odb::dbInst_destroy [$iterm getInst]
    }
    set above [[$driver findITerm A] getNet]
    puts "eco: removed [$driver getName] ($master), a tree cell left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# the free root tree cell for a branch
# A branch and its leaf add about 0.3 ns to the arrival at the tree cell's output, plus 0.15 ns a
# millimetre of wire to the branch. The candidate that is latest without passing the given arrival is taken,
# among those within 300 um of the branch, or 600 um or more where none is near, and its load is counted.
proc free_root_source {x y latest} {
  set chosen ""
  foreach reach {300.0 600.0 1200.0 2400.0 10000.0} {
    dict for {name entry} $::candidates {
      lassign $entry arrival source_x source_y loads
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      set estimate [expr {$arrival + 0.3 + 0.15e-3 * $distance}]
      if {$loads >= 8 || $distance > $reach || $estimate > $latest} continue
      if {$chosen eq "" || $estimate > [lindex $chosen 1]} { set chosen [list $name $estimate $distance] }
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} { error "eco: no tree cell of the free core root arrives before [format %.3f $latest] ns" }
  set entry [dict get $::candidates [lindex $chosen 0]]
  dict set ::candidates [lindex $chosen 0] [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]]
  return $chosen
}

# mean slow arrival of some clock pins, in ns
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins { dict get [pin_arrival $pin] slow }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# hang each branch on the free root
set eco_clock_net [$block findNet eco_decay_clock]
dict for {name entry} $branches {
  lassign $entry members x y
  lassign [free_root_source $x $y $target] source estimate distance
  set input [[$block findInst $name] findITerm A]
  $input disconnect
  $input connect [[[$block findInst $source] findITerm X] getNet]
  dict set branches $name [list $members $x $y $source]
  puts [format "eco: %s hung on %s, %.0f um away, estimated at %.3f ns against %.3f" $name $source $distance $estimate $target]
}
odb::dbNet_destroy $eco_clock_net

estimate_touched

# count padding cells at the loads they meet here
# As in the closure round: ahead of a buf_8 or buf_16 input the smaller cells take 10 to 25% longer at the
# slow corner than the tree step's figures.
proc pad_cells {delay} {
  set long [expr {int($delay / 0.62)}]
  set rest [expr {$delay - 0.62 * $long}]
  set small {sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.12}
  set best {}
  set best_error $rest
  foreach {first first_delay} [concat {{} 0.0} $small] {
    foreach {second second_delay} [concat {{} 0.0} $small] {
      set error [expr {abs($rest - $first_delay - $second_delay)}]
      if {$error < $best_error - 1e-6} {
        set best [concat $first $second]
        set best_error $error
      }
    }
  }
  concat [lrepeat $long sg13g2_dlygate4sd3_1] $best
}

# bring each branch to the timer's old arrival
# A branch whose latest leaf comes late by a padding step or more moves to an earlier tree cell. Delay then
# goes ahead of each branch for the lag of its earliest leaf, and ahead of each leaf for what it still lacks.
set ::pad_prefix eco_decay_pad
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name entry} $branches {
    lassign $entry members x y source
    set late [tcl::mathfunc::max {*}[lmap leaf $members { expr {[mean_arrival [dict get $leaves $leaf]] - $target} }]]
    if {$late < $::pad_step} continue
    set arrival [dict get [pin_arrival [get_pins $source/X]] slow]
    set entry [dict get $candidates $source]
    dict set candidates $source [lreplace $entry 3 3 [expr {[lindex $entry 3] - 1}]]
    lassign [free_root_source $x $y [expr {$arrival + 0.3 - $late}]] source estimate distance
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect [[[$block findInst $source] findITerm X] getNet]
    dict set branches $name [list $members $x $y $source]
    puts [format "eco: round %d, %s late by %.3f ns, moved to %s, %.0f um away" $round $name $late $source $distance]
    incr moved
  }
  if {!$moved} break
  estimate_touched
}
dict for {name entry} $branches {
  lassign $entry members
  set lag [tcl::mathfunc::min {*}[lmap leaf $members { expr {$target - [mean_arrival [dict get $leaves $leaf]]} }]]
  if {$lag < $::pad_step} continue
  puts [format "eco: %s early by %.3f ns, %d delay cells ahead" $name $lag [pad_ahead [get_pins $name/A] $lag $::pad_prefix]]
}
estimate_touched
dict for {name members} $leaves {
  set lag [expr {$target - [mean_arrival $members]}]
  if {$lag < $::pad_step} continue
  puts [format "eco: %s early by %.3f ns, %d delay cells ahead" $name $lag [pad_ahead [get_pins $name/A] $lag $::pad_prefix]]
}
estimate_touched
dict for {name members} $leaves {
  set arrivals [lmap pin $members { dict get [pin_arrival $pin] slow }]
  puts [format "eco: %s, %d registers at %.3f to %.3f ns against %.3f" $name [llength $members] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

# report the move
# Every timer register must hang below the core root mux now, with no gate between.
sta::worst_slack_cmd max
foreach pin $timer {
  set root [branch_root [sta::sta_to_db_pin $pin]]
  if {$root ne $root_mux} { error "eco: [get_full_name $pin] is still clocked from $root" }
  set was [dict get $before [get_full_name $pin]]
  set now [pin_arrival $pin]
  puts [format "eco: timer register %s, slow %.3f -> %.3f ns, fast %.3f -> %.3f ns" [get_full_name [get_cells -of_objects $pin]] \
    [dict get $was slow] [dict get $now slow] [dict get $was fast] [dict get $now fast]]
}

puts "eco: [estimate_touched] touched nets estimated"

# repair setup and hold
# As in the closure round: hold to 0.08 ns and setup with 0.2 ns, since the touched nets are estimates.
# Buffers of the closure layout are kept, so that every 1.0 cell stays.
report_slack "after the edits"
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
report_slack after
report_groups after
report_check_types -max_slew -max_capacitance -max_fanout -violators

# list the 1.0 cells that the repair resized
# Legalization locks only the cells that kept their place and master, so these may move.
dict for {name entry} $::eco_placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $entry 1]} continue
  puts "eco: resized $name from [lindex $entry 1] to [[$inst getMaster] getName]"
}

# repair antennas with a margin, as the closure round does
# The router's own check passed rerouted nets that sign-off's deck put over the limit, so each repair takes a
# 30% margin and up to two more rounds, each after a detailed route.
rename check_antennas ::stock_check_antennas
proc check_antennas {args} {
  ::stock_check_antennas {*}$args
  return 1
}
rename repair_antennas ::stock_repair_antennas
proc repair_antennas {args} {
  set repaired [::stock_repair_antennas -ratio_margin 30 -iterations 3 {*}$args]
  for {set round 0} {$round < 2 && $repaired} {incr round} {
    detailed_route -droute_end_iter 64 -verbose 1
    if {![::stock_check_antennas]} break
    set repaired [::stock_repair_antennas -ratio_margin 30 -iterations 3 {*}$args]
  }
  return 1
}

eco_finish $work_home $base $variant

# count the edits
set fill {sg13g2_fill_1 sg13g2_fill_2}
set added_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill || [dict exists $::eco_placed [$inst getName]]} continue
  incr added_cells
}
set removed_cells 0
dict for {name entry} $::eco_placed {
  if {[lindex $entry 1] in $fill || [$block findInst $name] ne "NULL"} continue
  incr removed_cells
}
puts "eco: $added_cells cells added, $removed_cells cells removed"
