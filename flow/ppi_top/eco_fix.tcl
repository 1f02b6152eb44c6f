# Release 1.3 functional ECO of the top level

# Run by make ppi_top-fix-run on the release 1.2 layout. flow/lib/eco_plan.py compares the layout's netlist
# with the synthesis of the patched RTL and lists what changes. This script removes the old logic at each
# changed register input, copies the new logic in, moves the inputs of layout cells that it names, and
# repairs and routes the edits.

set work_home $::env(WORK_HOME)
set base $::env(FIX_BASE)
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank_views $::env(BANK_VIEWS)
set work $::env(FIX_WORK)
set_thread_count $::env(NUM_CORES)
file mkdir $variant $work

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

# worst setup and hold at the slow and fast corners
proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: worst slack %s, %s corner: setup %+.3f ns, hold %+.3f ns" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

if {[llength [get_cells -quiet eco_fix_*]]} { error "eco: $base/6_final.odb already holds eco_fix cells" }
report_slack before

# plan the edits
write_verilog $work/layout.v
exec $::env(PYTHON) flow/lib/eco_plan.py $work/layout.v $::env(FIX_NETLIST) $work/plan.tcl \
  --lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lib $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  --lib $bank_views/ppi_bank_typ.lib --work $work/plan {*}[expr {[info exists ::env(FIX_PLAN_OPTIONS)] ? $::env(FIX_PLAN_OPTIONS) : ""}] \
  >@ stdout 2>@ stderr
source $work/plan.tcl

eco_begin
# the release 1.2 cells, which the repair on the routed edit leaves alone
set out [open $work/released.txt w]
puts $out [join [dict keys $::eco_placed] \n]
close $out

# find a layout instance and pin by the plan's names
# The database keeps the brackets of a name inside the hierarchy escaped.
proc plan_inst {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: no instance $inst_name in the layout" }
  return $inst
}
proc plan_iterm {inst_name pin} {
  set inst [plan_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
  return $iterm
}

# collect the old logic behind every pin that changes
# The walk stops at registers, latches, clock gates, macros and ports. Cells met on the way are removed
# later if the edits leave their outputs without loads.
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
set changed_pins {}
foreach endpoint $plan_endpoints {
  lassign $endpoint inst_name pin bit
  if {$inst_name eq "port"} {
    lappend changed_pins [list port $pin $bit]
  } else {
    lappend changed_pins [list [plan_iterm $inst_name $pin] $pin $bit]
  }
}
foreach patch $plan_patches {
  lassign $patch inst_name pin bit
  lappend changed_pins [list [plan_iterm $inst_name $pin] $pin $bit]
}
set old_cone {}
set queue {}
foreach entry $changed_pins {
  lassign $entry iterm pin bit
  set net [expr {$iterm eq "port" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
  if {$net ne "NULL"} { lappend queue $net }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $registers [$inst getName]] || [$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    if {[dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}
puts "eco: [dict size $old_cone] cells in the old logic behind [llength $changed_pins] changed pins"

# make the nets of the plan
# A boundary net is the layout net at the named pin or port. Every other bit gets a net of its own, and each
# constant a tie cell beside the pin that it feeds.
set nets {}
set net_count 0
proc plan_net {bit} {
  if {[dict exists $::nets $bit]} { return [dict get $::nets $bit] }
  set block [ord::get_db_block]
  if {[dict exists $::plan_boundary $bit] && [lindex [dict get $::plan_boundary $bit] 0] ne "constant"} {
    lassign [dict get $::plan_boundary $bit] kind name pin
    if {$kind eq "port"} {
      # An input port reaches its logic through the buffer or delay cell that the flow put after it; new
      # loads join after that cell too, as sign-off wants a buffer between a port and logic (pix_tready had
      # none after an earlier attempt).
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set net [$output getNet] }
          }
          break
        }
      }
    } else {
      set iterm [plan_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_fix_net_$::net_count]
        incr ::net_count
        $iterm connect $net
      }
    }
  } else {
    set net [odb::dbNet_create $block eco_fix_net_$::net_count]
    incr ::net_count
  }
  dict set ::nets $bit $net
  return $net
}

set ties {}
proc plan_connect {iterm bit} {
  set block [ord::get_db_block]
  if {[string match const* $bit] || ([dict exists $::plan_boundary $bit] && [lindex [dict get $::plan_boundary $bit] 0] eq "constant")} {
    set value [expr {[string match const* $bit] ? [string index $bit end] : [lindex [dict get $::plan_boundary $bit] 1]}]
    set master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$::db findMaster $master] eco_fix_tie_[llength $::ties]]
    set net [odb::dbNet_create $block eco_fix_tie_net_[llength $::ties]]
    [$tie findITerm [expr {$value eq "1" ? "L_HI" : "L_LO"}]] connect $net
    lassign [$iterm getAvgXY] found x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ::ties $tie
    $iterm disconnect
    $iterm connect $net
    return
  }
  set net [plan_net $bit]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} return
  $iterm disconnect
  $iterm connect $net
}

# copy the new cells
set added {}
foreach cell $plan_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_fix_[llength $added]]
  foreach {pin bit} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      $iterm connect [plan_net $bit]
    }
  }
  lappend added [list $inst $pins]
}
foreach entry $added {
  lassign $entry inst pins
  foreach {pin bit} $pins {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} { plan_connect $iterm $bit }
  }
}
puts "eco: [llength $added] cells copied from $::env(FIX_NETLIST)"

# move the changed pins
set moved 0
foreach entry $changed_pins {
  lassign $entry iterm pin bit
  if {$iterm eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    set net [plan_net $bit]
    if {[$old getName] ne [$net getName]} {
      error "eco: output port $pin needs a new driver, which the script does not do"
    }
    continue
  }
  set before [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  plan_connect $iterm $bit
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $before} { incr moved }
}
puts "eco: $moved pins moved to new nets, [llength $ties] tie cells added"

# remove the old logic that drives nothing now
# Antenna diodes do not count as loads and go with their net.
proc drives_nothing {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
# The nets that they drove lose their wires now and go after routing, since the incremental global router
# keeps the nets that an edit touched until it ends.
set removed {}
set dead_nets {}
for {set found 1} {$found} {} {
  set found 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend outputs [$iterm getNet]
      if {![drives_nothing [$iterm getNet]]} { set used 1 }
    }
    if {$used} continue
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[string match *antenna* [[$diode getMaster] getName]]} {
          lappend removed [list [$diode getName] [[$diode getMaster] getName]]
          odb::dbInst_destroy $diode
        }
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend dead_nets [$net getName]
    }
    set found 1
  }
}
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}
puts "eco: [llength $removed] cells of the old logic removed"

# place the copied cells
# Each cell starts at the middle of the layout pins that its nets give it, then moves to the middle of the
# points of every net, the copied cells' included, round after round. Legalization follows below. A middle is
# the median in each axis. A net that the cell drives gives the median of its loads; a net that it reads gives
# its driver's place, as the cell's input wire runs from there. With the median of every pin of a read net, a
# copied cell whose input came from a buffer tree was pulled towards the tree's far loads: in an earlier
# attempt copied cells of the fetch stood 1.1 to 1.4 mm from the registers that they serve, and sign-off read
# 400 fF on such nets. Tie cells give no point, since they stand beside the pins they feed.
set copied [lmap entry $added {lindex $entry 0}]
proc net_points {inst copied_names skip_copied} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set drives [$iterm isOutputSignal]
    set net_points {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {!$drives && ![$other isOutputSignal]} continue
      if {[string match eco_fix_tie_* [$other_inst getName]]} continue
      if {[dict exists $copied_names [$other_inst getName]]} {
        if {!$skip_copied} { lappend net_points [$other_inst getLocation] }
      } else {
        lassign [$other getAvgXY] found x y
        lappend net_points [list $x $y]
      }
    }
    if {[llength $net_points]} { lappend points [middle $net_points] }
  }
  return $points
}
proc middle {points} {
  set half [expr {[llength $points] / 2}]
  return [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $half] \
    [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $half]]
}
set copied_names {}
foreach inst $copied { dict set copied_names [$inst getName] 1 }
set all_points {}
foreach inst $copied { lappend all_points {*}[net_points $inst $copied_names 1] }
if {[llength $copied] && ![llength $all_points]} { error "eco: the copied cells have no placed neighbour" }
foreach inst $copied {
  set points [net_points $inst $copied_names 1]
  if {![llength $points]} { set points $all_points }
  $inst setLocation {*}[middle $points]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 100} {incr round} {
  foreach inst $copied {
    $inst setLocation {*}[middle [net_points $inst $copied_names 0]]
  }
}
# Pulled only by their nets, the copied cells land where the old logic stood, in the top's spine, and
# legalizing them there packed bins of 50 um to 82% of their rows; the incremental global route then tore up
# the wires of about 2,500 neighbouring nets and the detailed route did not converge. So each copied cell,
# cells with more layout pins first, moves from its point to the centre of the nearest bin of 20 um whose
# rows stay at or below 70% full with it. Legalization follows below.
set bin [expr {20 * $units}]
set fill_limit 0.70
proc bin_add {dict_name key value} {
  upvar $dict_name bins
  dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $value}]
}
# add the overlap of a box with each bin
proc bin_cover {dict_name x0 y0 x1 y1} {
  upvar $dict_name bins
  set size $::bin
  for {set i [expr {$x0 / $size}]} {$i * $size < $x1} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j * $size < $y1} {incr j} {
      set w [expr {min($x1, ($i + 1) * $size) - max($x0, $i * $size)}]
      set h [expr {min($y1, ($j + 1) * $size) - max($y0, $j * $size)}]
      if {$w > 0 && $h > 0} { bin_add bins $i,$j [expr {double($w) * $h}] }
    }
  }
}
set bin_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  bin_cover bin_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set bin_used {}
foreach inst [$block getInsts] {
  if {[dict exists $copied_names [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  bin_cover bin_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set order [lsort -integer -decreasing -index 1 [lmap inst $copied {list $inst [llength [net_points $inst $copied_names 1]]}]]
set spread 0
set unplaced 0
foreach entry $order {
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set i0 [expr {$x / $bin}]
  set j0 [expr {$y / $bin}]
  set best ""
  for {set ring 0} {$ring <= 15 && $best eq ""} {incr ring} {
    set best_distance {}
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
        if {max(abs($i - $i0), abs($j - $j0)) != $ring || ![dict exists $bin_rows $i,$j]} continue
        set used [expr {([dict exists $bin_used $i,$j] ? [dict get $bin_used $i,$j] : 0.0) + $area}]
        if {$used > $fill_limit * [dict get $bin_rows $i,$j]} continue
        set distance [expr {hypot(($i + 0.5) * $bin - $x, ($j + 0.5) * $bin - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best [list $i $j]; set best_distance $distance }
      }
    }
  }
  if {$best eq ""} { incr unplaced; continue }
  lassign $best i j
  bin_add bin_used $i,$j $area
  if {$i != $i0 || $j != $j0} { incr spread }
  $inst setLocation [expr {int(($i + 0.5) * $bin) - [$master getWidth] / 2}] [expr {int(($j + 0.5) * $bin) - [$master getHeight] / 2}]
}
puts "eco: $spread of [llength $copied] copied cells moved to a bin at most [expr {int($fill_limit * 100)}]% full, $unplaced found none within 300 um"

# estimate the edited nets
# The sign-off parasitics stay on every other net. est::estimate_parasitic_net crashes until the estimator
# has run once, so every net is estimated and the sign-off parasitics are read again first.
set_wire_rc -clock -resistance 2.0e-3 -capacitance 1.5e-4
estimate_parasitics -placement
foreach {corner spef} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_spef -corner $corner $parasitics/$spef.spef
}
est::set_parasitics_src placement
set touched 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
  est::estimate_parasitic_net [get_nets $name]
  incr touched
}
puts "eco: $touched touched nets estimated"

# repair setup and hold on the edits
# The copied cells carry synthesis sizes, so the repair sizes and buffers them. It may resize layout cells on
# their paths too, which the log lists below. Pins are not swapped and gates not cloned.
report_slack "after the edits"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
repair_design
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.08 -skip_pin_swap -skip_gate_cloning
# The hold repair's buffers left one copied driver over the fanout limit (10 of 8) in an earlier attempt.
repair_design
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators

# list the release 1.2 cells that the repair resized
dict for {name entry} $::eco_placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $entry 1]} continue
  puts "eco: resized $name from [lindex $entry 1] to [[$inst getMaster] getName]"
}

# prove the edited netlist equal to the new one at every register, gate and macro input and output port,
# before any routing
write_verilog $work/edited.v
exec $::env(PYTHON) flow/lib/eco_plan.py --check $work/edited.v $::env(FIX_NETLIST) \
  --lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lib $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  --lib $bank_views/ppi_bank_typ.lib --work $work/check_edit >@ stdout 2>@ stderr

# the clock nets, which keep their release 1.2 wires below
# The ECO changes no clock pin. When the whole top was routed again with them, the core_clk arrivals moved
# (latest register 4.788 ns against 4.683 in release 1.2) and the own script own-clock failed a skew check.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
puts "eco: [dict size $clock_nets] clock nets"
set out [open $work/clock_nets.txt w]
puts $out [join [dict keys $clock_nets] \n]
close $out
# and their release 1.2 wires, which the finishing session compares with its own
source flow/lib/eco_antennas.tcl
set out [open $work/clock_wires.txt w]
foreach name [dict keys $clock_nets] {
  puts $out [list $name {*}[eco_wire_signature [$block findNet $name]]]
}
close $out

# diodes beside the partitions' and SRAMs' pins, legalized with the copied cells below
set macro_diodes [eco_macro_pin_diodes eco_fix_macro_diode_ $clock_nets 100 40]
puts "eco: $macro_diodes diodes beside partition and SRAM pins"

# legalize, route and save the edits
# As eco_finish in flow/lib/eco_procs.tcl up to detailed routing. The fanout split, antennas, the repair from
# sign-off parasitics, fill and the renames follow in sessions of their own (flow/ppi_top/eco_fix_split.tcl,
# eco_fix_antennas.tcl and eco_fix_finish.tcl): in this one, after the incremental global route,
# repair_antennas crashed in dbInst::getBBox.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_placed $name]} continue
  if {[dict get $::eco_placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set destroyed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr destroyed
}
puts "eco: $destroyed nets with changed pins"
global_route -end_incremental

# route every signal net again
# Routed among the release 1.2 wires, the edits began detailed routing with 26,000 to 30,000 violations and
# took four iterations to reach 13,000: before it, about 2,500 nets that kept their pins had lost their wires
# too, most of them in the crowded spine. Every signal wire is therefore cleared and the whole top routed
# again from a new global route with the flow's settings, as the flow's own route converged in five
# iterations. The placement, pins and outline stay as the ECO left them. Clock nets whose pins did not
# change keep their wires, and the routers route around them.
set cleared 0
set kept_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[dict exists $clock_nets [$net getName]] && [$net getWire] ne "NULL"} {
    incr kept_clock
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr cleared
}
puts "eco: $cleared nets to route again"
puts "eco: $kept_clock clock nets keep their wires"
set_global_routing_layer_adjustment Metal2 0.45
global_route -congestion_iterations 30 -allow_congestion -verbose
write_db $work/edited.odb
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt

# remove the nets left without pins
foreach name $dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# count the edits
# Antenna diodes are left out, as sign-off counts none.
set added_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $::eco_placed [$inst getName]] || [string match *antenna* [[$inst getMaster] getName]]} continue
  incr added_cells
}
set removed_cells 0
dict for {name entry} $::eco_placed {
  if {[string match sg13g2_fill_* [lindex $entry 1]] || [$block findInst $name] ne "NULL"} continue
  incr removed_cells
}
puts "eco: $added_cells cells added, $removed_cells cells removed before fill"
write_db $work/routed.odb
set out [open $work/renames.tcl w]
puts $out [list set plan_renames $plan_renames]
close $out
puts "eco: wrote $work/routed.odb"
