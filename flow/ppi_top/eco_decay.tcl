# Decay timer ECO of the top level

# Run by make ppi_top-decay-run on the closure layout. It removes the clock buffers that reach no sink, replaces
# the enable cone of u_convert_gate, adds the decay timer's three clock gates with their enable cones below
# the free core root, moves the timer's 54 registers below them, repairs and routes the edits.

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

# the timer registers
# Every one of the decay timer's 54 registers must sit below u_convert_gate in the closure layout. Each goes
# below one of the timer's three gates: the prescaler's low nibble, its upper twelve bits, and the rest. Their
# mean arrival before any edit is the target of the gated branches.
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
set timer {}
set timer_groups {}
foreach base_name {interval_seen prescale interval_count decay_pending decay_start decay_amount} {
  foreach cell [get_cells -quiet u_sweep_ctrl/${base_name}*] {
    if {![dict exists $registers [[sta::sta_to_db_inst $cell] getName]]} continue
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set root [branch_root [sta::sta_to_db_pin $pin]]
    if {$root ne "u_convert_gate/u_cell"} { error "eco: [get_full_name $pin] is clocked from $root, not u_convert_gate" }
    lappend timer $pin
    set gate u_sweep_ctrl/u_timer_gate/u_cell
    if {$base_name eq "prescale" && [regexp {prescale\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
      set gate [expr {$bit < 4 ? "u_sweep_ctrl/u_prescale_low_gate/u_cell" : "u_sweep_ctrl/u_prescale_high_gate/u_cell"}]
    }
    dict lappend timer_groups $gate $pin
  }
}
if {[llength $timer] != 54} { error "eco: [llength $timer] timer registers found, 54 expected" }
foreach {gate count} {u_sweep_ctrl/u_prescale_low_gate/u_cell 4 u_sweep_ctrl/u_prescale_high_gate/u_cell 12
    u_sweep_ctrl/u_timer_gate/u_cell 38} {
  if {[llength [dict get $timer_groups $gate]] != $count} { error "eco: [llength [dict get $timer_groups $gate]] registers for $gate, $count expected" }
}
sta::worst_slack_cmd max
set before {}
foreach pin $timer { dict set before [get_full_name $pin] [pin_arrival $pin] }
set target [expr {[tcl::mathop::+ {*}[lmap times [dict values $before] { dict get $times slow }]] / [llength $timer]}]
puts [format "eco: %d timer registers below u_convert_gate, mean arrival %.3f ns at the slow corner" [llength $timer] $target]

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

# remove the clock buffers that reach no sink
# The closure layout holds tree buffers whose outputs drive a net without loads: a chain of 17 buf_16 ahead of
# u_regs_gate, which the tree builder put there to balance the gate and which was left behind when the gate's
# clock input moved to the root driver, and one buffer of the video root. Each toggles with its clock and
# serves nothing. A buffer or delay cell on a clock net whose output net has no other pin goes, and then the
# cell above it once that is left without loads too. Dummy loads of the tree (clkload*), whose outputs are
# not connected at all, stay.
set dead_removed {}
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "CLOCK"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    lappend dead_removed [list [$inst getName] $master [[$input getNet] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set found 1
  }
}
foreach cell $dead_removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1]), a clock buffer on [lindex $cell 2] that reaches no sink"
}
puts "eco: [llength $dead_removed] clock buffers that reach no sink removed"
if {[llength [get_cells -quiet u_regs_gate/delaybuf_*]]} { error "eco: the dead chain ahead of u_regs_gate is still there" }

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

# place the timer's three gates
# Each gate stands at the middle of the largest group of its registers that lie within 300 um of each other,
# takes scan_en from the net at its first register's scan enable, and waits for its clock until the tree is
# built below it.
foreach gate [dict keys $timer_groups] {
  set pins [dict get $timer_groups $gate]
  set largest {}
  foreach group [spatial_groups $pins 300.0] {
    if {[llength [lindex $group 0]] > [llength [lindex $largest 0]]} { set largest $group }
  }
  lassign $largest members x y
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] $gate]
  $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $inst setPlacementStatus PLACED
  set scan_net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] findITerm SCE] getNet]
  [$inst findITerm SCE] connect $scan_net
  puts [format "eco: %s placed at (%.0f, %.0f) by %d of its %d registers, test enable from %s" $gate $x $y \
    [llength $members] [llength $pins] [$scan_net getName]]
}

# copy the new enable cones
# Each cell of the patched netlist's cones becomes a cell named eco_decay_N on nets of its own, and the
# boundary joins the nets that the same registers and ports drive in this database. The cones end at the
# enables of u_convert_gate and of the timer's three gates.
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
set endpoints {}
dict for {endpoint net_name} $cone_outputs {
  set split [string last / $endpoint]
  set iterm [[$block findInst [string range $endpoint 0 $split-1]] findITerm [string range $endpoint $split+1 end]]
  $iterm connect [dict get $nets $net_name]
  dict set endpoints [[$iterm getInst] getName] $iterm
}
puts "eco: new enable cones of [llength $added] cells from [dict size $cone_boundary] boundary nets to [dict size $cone_outputs] gates"

# place the new cones
# A boundary net counts at its driver's pin, since its other loads lie elsewhere, and a cone net at the pins
# of the cells on it. Every cell starts at the middle of the boundary drivers and the gates, then moves to the
# middle of the points on its nets, round after round, so that each chain runs evenly from its registers to
# its gate.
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
set gate_points {}
dict for {name iterm} $endpoints {
  lassign [$iterm getAvgXY] found x y
  dict set gate_points $name [list $x $y]
}
set points [concat [dict values $fixed] [dict values $gate_points]]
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
        if {[dict exists $gate_points [[$other getInst] getName]]} {
          lappend points [dict get $gate_points [[$other getInst] getName]]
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

# keep the boundary drivers within the fanout limit
# The copied cones read registers that already drive other logic, so a register such as
# u_regs/decay_interval[12] would drive more than the Liberty's eight loads. The cone's loads on such a net
# move behind a buf_2 at their middle, with the net's loads nearest to that point where the driver would
# still exceed eight. Antenna diodes count as capacitance, not as loads.
set fanout_buffers 0
dict for {name source} $cone_boundary {
  set net [dict get $nets $name]
  set loads {}
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
    if {[string match eco_decay_* [[$iterm getInst] getName]]} { lappend moved $iterm }
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count <= 8 || ![llength $moved]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [$iterm getAvgXY] 1 }]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [$iterm getAvgXY] 2 }]] / [llength $moved]}]
  set others {}
  foreach iterm $loads {
    if {$iterm in $moved} continue
    lassign [$iterm getAvgXY] found other_x other_y
    lappend others [list $iterm [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  foreach entry [lsort -real -index 1 $others] {
    if {$count - [llength $moved] + 1 <= 8} break
    lappend moved [lindex $entry 0]
  }
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] { dict set sta_pins [sta::sta_to_db_pin $pin] $pin }
  insert_buffer -net [$net getName] -load_pins [lmap iterm $moved { dict get $sta_pins $iterm }] \
    -buffer_cell sg13g2_buf_2 -buffer_name eco_decay_fanout_$fanout_buffers -net_name eco_decay_fanout_$fanout_buffers \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  puts "eco: [$net getName] drove $count loads, [llength $moved] of them now behind eco_decay_fanout_$fanout_buffers"
  incr fanout_buffers
}
puts "eco: $fanout_buffers boundary nets buffered for fanout"

# estimate the edited nets from here on
# The estimator starts with the first insert_buffer of the session, so the nets are estimated only from
# here: called earlier, est::estimate_parasitic_net crashes. Clock nets take the tree step's figures.
est::set_parasitics_src placement
set_wire_rc -clock -resistance 2.0e-3 -capacitance 1.5e-4
estimate_touched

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

# move the timer registers below their gates
# Each gate's registers leave their leaves below u_convert_gate in clusters of at most eight within 300 um,
# each with a buf_8 at its middle, on the gate's own clock net. Where a gate's leaves lie in several groups more than
# 300 um apart, each group gets a buf_16 branch at its middle, and a buf_16 beside the gate drives the
# branches, since the gate cell itself is too weak for a long wire.
set old_nets {}
set leaves {}
set leaf_gate {}
set gate_branches {}
set gate_clock_nets {
  u_sweep_ctrl/u_prescale_low_gate/u_cell eco_decay_prescale_low_clk
  u_sweep_ctrl/u_prescale_high_gate/u_cell eco_decay_prescale_high_clk
  u_sweep_ctrl/u_timer_gate/u_cell eco_decay_timer_clk
}
dict for {gate pins} $timer_groups {
  set gate_inst [$block findInst $gate]
  set gated [odb::dbNet_create $block [dict get $gate_clock_nets $gate]]
  $gated setSigType CLOCK
  [$gate_inst findITerm GCLK] connect $gated
  set register_groups [spatial_groups $pins 300.0]
  set cluster_list {}
  foreach group $register_groups {
    set places {}
    foreach pin [lindex $group 0] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend places [list $pin [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    lappend cluster_list {*}[clusters $places]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $gated
  }
  estimate_touched
  set gate_leaves {}
  foreach cluster $cluster_list {
    lassign $cluster members x y
    insert_ahead sg13g2_buf_8 [$gated getName] $members eco_decay_clock_leaf_$::skew_inserted [list $x $y]
    [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
    set leaf [driver_of [lindex $members 0]]
    dict set leaves $leaf $members
    dict set leaf_gate $leaf $gate
    lappend gate_leaves $leaf
  }
  set groups [spatial_groups [lmap name $gate_leaves { get_pins $name/A }] 300.0]
  set branches {}
  if {[llength $groups] > 1} {
    foreach group $groups {
      lassign $group members x y
      insert_ahead sg13g2_buf_16 [$gated getName] $members eco_decay_clock_branch_$::skew_inserted [list $x $y]
      [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
      dict set branches [driver_of [lindex $members 0]] [lmap pin $members { get_full_name [get_cells -of_objects $pin] }]
    }
    lassign [$gate_inst getLocation] x y
    insert_ahead sg13g2_buf_16 [$gated getName] [lmap name [dict keys $branches] { get_pins $name/A }] \
      eco_decay_clock_drive_$::skew_inserted [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    [[sta::sta_to_db_pin [get_pins [lindex [dict keys $branches] 0]/A]] getNet] setSigType CLOCK
  }
  dict set gate_branches $gate $branches
  puts "eco: $gate clocks [llength $pins] timer registers in [llength $gate_leaves] leaves under [dict size $branches] branches"
}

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

# the free root tree cell for a gate
# A gate, with the cells below it, adds about add ns to the arrival at the tree cell's output, plus 0.15 ns a
# millimetre of wire to the gate. The candidate that is latest without passing the given arrival is taken,
# among those within 300 um of the gate, or 600 um or more where none is near, and its load is counted.
proc free_root_source {x y latest add} {
  set chosen ""
  foreach reach {300.0 600.0 1200.0 2400.0 10000.0} {
    dict for {name entry} $::candidates {
      lassign $entry arrival source_x source_y loads
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      set estimate [expr {$arrival + $add + 0.15e-3 * $distance}]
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

# delay from a gate's clock input to its registers, in ns, as first estimated
# The gate cell takes about 0.25 ns, a leaf 0.15 ns, and a drive buffer with its branch 0.3 ns more.
proc gate_add {gate} {
  expr {0.4 + ([dict size [dict get $::gate_branches $gate]] ? 0.3 : 0.0)}
}

# hang each gate on the free root
set gate_sources {}
dict for {gate branches} $gate_branches {
  set inst [$block findInst $gate]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  lassign [free_root_source $x $y $target [gate_add $gate]] source estimate distance
  [$inst findITerm CLK] connect [[[$block findInst $source] findITerm X] getNet]
  dict set gate_sources $gate $source
  puts [format "eco: %s hung on %s, %.0f um away, estimated at %.3f ns against %.3f" $gate $source $distance $estimate $target]
}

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

# leaves of one gate
proc gate_leaves {gate} {
  set found {}
  dict for {leaf owner} $::leaf_gate {
    if {$owner eq $gate} { lappend found $leaf }
  }
  return $found
}

# bring each gate's registers to the timer's old arrival
# A gate whose latest leaf comes late by a padding step or more moves to an earlier tree cell. Delay then
# goes ahead of each gate's clock input for the lag of its earliest leaf, ahead of each branch for the lag
# of its earliest leaf, and ahead of each leaf for what it still lacks.
set ::pad_prefix eco_decay_pad
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {gate source} $gate_sources {
    set late [tcl::mathfunc::max {*}[lmap leaf [gate_leaves $gate] { expr {[mean_arrival [dict get $leaves $leaf]] - $target} }]]
    if {$late < $::pad_step} continue
    set arrival [dict get [pin_arrival [get_pins $source/X]] slow]
    set entry [dict get $candidates $source]
    dict set candidates $source [lreplace $entry 3 3 [expr {[lindex $entry 3] - 1}]]
    set inst [$block findInst $gate]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lassign [free_root_source [expr {$x / double($units)}] [expr {$y / double($units)}] \
      [expr {$arrival + [gate_add $gate] - $late}] [gate_add $gate]] source estimate distance
    set input [$inst findITerm CLK]
    $input disconnect
    $input connect [[[$block findInst $source] findITerm X] getNet]
    dict set gate_sources $gate $source
    puts [format "eco: round %d, %s late by %.3f ns, moved to %s, %.0f um away" $round $gate $late $source $distance]
    incr moved
  }
  if {!$moved} break
  estimate_touched
}
dict for {gate source} $gate_sources {
  set lag [tcl::mathfunc::min {*}[lmap leaf [gate_leaves $gate] { expr {$target - [mean_arrival [dict get $leaves $leaf]]} }]]
  if {$lag < $::pad_step} continue
  puts [format "eco: %s early by %.3f ns, %d delay cells ahead" $gate $lag [pad_ahead [get_pins $gate/CLK] $lag $::pad_prefix]]
}
estimate_touched
dict for {gate branches} $gate_branches {
  dict for {branch members} $branches {
    set lag [tcl::mathfunc::min {*}[lmap leaf $members { expr {$target - [mean_arrival [dict get $leaves $leaf]]} }]]
    if {$lag < $::pad_step} continue
    puts [format "eco: %s early by %.3f ns, %d delay cells ahead" $branch $lag [pad_ahead [get_pins $branch/A] $lag $::pad_prefix]]
  }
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
  puts [format "eco: %s below %s, %d registers at %.3f to %.3f ns against %.3f" $name [dict get $leaf_gate $name] \
    [llength $members] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

# report the move
# Every timer register must hang below its gate now, and every gate below the core root mux with no other
# gate between.
sta::worst_slack_cmd max
dict for {gate pins} $timer_groups {
  set root [branch_root [[$block findInst $gate] findITerm CLK]]
  if {$root ne $root_mux} { error "eco: $gate is clocked from $root, not $root_mux" }
  foreach pin $pins {
    set root [branch_root [sta::sta_to_db_pin $pin]]
    if {$root ne $gate} { error "eco: [get_full_name $pin] is clocked from $root, not $gate" }
    set was [dict get $before [get_full_name $pin]]
    set now [pin_arrival $pin]
    puts [format "eco: timer register %s below %s, slow %.3f -> %.3f ns, fast %.3f -> %.3f ns" \
      [get_full_name [get_cells -of_objects $pin]] $gate [dict get $was slow] [dict get $now slow] \
      [dict get $was fast] [dict get $now fast]]
  }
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
