# Floorplan and scan check

# Run in openroad with CHECK_LEVEL (ppi_bank or ppi_top) and CHECK_DB (a placed database). The flow's
# settings are read from flow/LEVEL/config.mk. With CHECK_SPARES=1 the spare cells are held to the level's
# spare plan (flow/LEVEL/spare_plan.tcl). Every rule prints PASS or FAIL, and any FAIL ends with exit 1.

set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc result {ok text} {
  incr ::checks
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# read the flow settings
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# floorplan and scan targets
set utilization_target 53.0
set utilization_tolerance 3.0
set halo_side 6.0
set halo_pins 12.0
set channel_limit 30.0
set top_layer Metal5
set chains [dict get $settings SCAN_CHAINS]

puts "check_floorplan: $level from $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# collect cells by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros"

# utilization
# At the top the partitions count as macros, as report_design_area counts them.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "ppi_bank"} {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% against %.0f%% +- %.0f" $utilization $utilization_target $utilization_tolerance]
} else {
  puts [format "INFO utilization %.1f%%, not bound at the top" $utilization]
}

# macro legality and orientation
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $placed}] "$name inside the core, on grid and fixed"
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] \
      || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    result $apart "$name clear of [$other getName]"
  }
}
proc expect_orient {inst allowed} {
  result [expr {[$inst getOrient] in $allowed}] "[$inst getName] orientation [$inst getOrient] in {$allowed}"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    # pins down on the north edge, up on the south edge
    expect_orient $inst [expr {[$box yMin] > $middle_y ? "R0" : "MX"}]
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    expect_orient $inst MX
  } elseif {$master eq "ppi_bank"} {
    expect_orient $inst [expr {[$box xMin] < $middle_x ? "R0" : "MY"}]
  }
}

# halos
# Each RAM needs a hard placement blockage around it, wider on its pin edge, and no cell inside. A
# partition's own abstract keeps cells out.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "ppi_bank"} continue
  set box [$inst getBBox]
  set pins_low [expr {[$inst getOrient] in {R0 MY}}]
  set need_low [expr {$pins_low ? $halo_pins : $halo_side}]
  set need_high [expr {$pins_low ? $halo_side : $halo_pins}]
  set covered 0
  foreach blockage $blockages {
    set edge_low [expr {min([um [expr {[$box yMin] - [$core yMin]}]], $need_low)}]
    set edge_high [expr {min([um [expr {[$core yMax] - [$box yMax]}]], $need_high)}]
    set west [expr {min([um [expr {[$box xMin] - [$core xMin]}]], $halo_side)}]
    set east [expr {min([um [expr {[$core xMax] - [$box xMax]}]], $halo_side)}]
    if {[um [expr {[$box xMin] - [$blockage xMin]}]] >= $west - 0.01 \
      && [um [expr {[$blockage xMax] - [$box xMax]}]] >= $east - 0.01 \
      && [um [expr {[$box yMin] - [$blockage yMin]}]] >= $edge_low - 0.01 \
      && [um [expr {[$blockage yMax] - [$box yMax]}]] >= $edge_high - 0.01} {
      set covered 1
    }
  }
  result $covered "[$inst getName] has its keep-out"
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] \
      && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "no cell inside a keep-out ($intruders found)"

# channels between partitions of a column
if {$level eq "ppi_top"} {
  foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set upper [$block findInst $north]
    set lower [$block findInst $south]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      result 0 "$north and $south placed"
      continue
    }
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    result [expr {$channel >= 0 && $channel <= $channel_limit}] \
      [format "channel %s to %s %.1f um, at most %.0f" $north $south $channel $channel_limit]
    # the channel is plain: no cell may be placed in it
    set plain 0
    foreach blockage $blockages {
      if {[$blockage xMin] <= [[$upper getBBox] xMin] && [$blockage xMax] >= [[$upper getBBox] xMax] \
        && [$blockage yMin] <= [[$lower getBBox] yMax] && [$blockage yMax] >= [[$upper getBBox] yMin]} {
        set plain 1
      }
    }
    result $plain "channel $north to $south blocked for placement"
  }
}

# pin sides and layers
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$level eq "ppi_bank"} {
  set ram_height [um [[[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getHeight]]
  set band_low [expr {[um [$core yMin]] + $ram_height}]
  set band_high [expr {[um [$core yMax]] - $ram_height}]
}
set wrong_side {}
set wrong_layer {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
    continue
  }
  set side [pin_side $bterm]
  if {$level eq "ppi_bank"} {
    set y [um [[$bterm getBBox] yCenter]]
    set expected east
    if {$side ne "east" || $y < $band_low || $y > $band_high} { lappend wrong_side $name }
  } else {
    set expected [expr {[string match vid_* $name] ? "west" : [string match pix_* $name] ? "east" : "south"}]
    if {$side ne $expected} { lappend wrong_side "$name ($side)" }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal2 Metal3}} { lappend wrong_layer $name }
    }
  }
}
result [expr {[llength $wrong_side] == 0}] "signal pins on their edges ([llength $wrong_side] misplaced: [lrange $wrong_side 0 5])"
result [expr {[llength $wrong_layer] == 0}] "signal pins on Metal2 or Metal3 ([llength $wrong_layer] elsewhere)"
set supply_layer [expr {$level eq "ppi_bank" ? "TopMetal1" : "TopMetal2"}]
result [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $supply_layer}] \
  "supply pins on $supply_layer ([lsort -unique $supply_pins])"

# routing layers
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "signals route up to $top_layer"
result [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] "signals route from Metal1 or Metal2"

# supplies
set open_supply 0
foreach inst [concat $cells $macros] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
result [expr {$open_supply == 0}] "every supply pin on a net ($open_supply open)"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok "$net grid in one piece"
}

# instantiated clock cells
set clock_cells 0
foreach inst $cells {
  if {[string match *u_cell [$inst getName]] && [string match *_gate/u_cell [$inst getName]]} {
    result [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}] "[$inst getName] is still sg13g2_slgcp_1"
    incr clock_cells
  }
}
result [expr {$clock_cells > 0}] "$clock_cells clock gates found"

# spare cells
# The 1.0 and 1.1 layouts hold no spare, so a spare found without CHECK_SPARES=1 fails.
source flow/lib/spare_procs.tcl
source flow/$level/spare_plan.tcl
set prefix [dict get $spare_plan prefix]
set spare_switch [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
if {$spare_switch ni {"" 0 1}} {
  result 0 "CHECK_SPARES is $spare_switch, not 1, 0 or empty"
}
set spares {}
foreach inst $cells {
  if {[string match ${prefix}* [$inst getName]]} { lappend spares $inst }
}
if {$spare_switch ne "1"} {
  result [expr {[llength $spares] == 0}] "no spare cells without CHECK_SPARES ([llength $spares] found)"
} else {
  puts "check_floorplan: [llength $spares] spare cells"

  # group the spares by cluster
  set clusters [dict create]
  set unnamed {}
  foreach inst $spares {
    if {[regexp "^${prefix}c(\\d+)_" [$inst getName] -> index]} {
      dict lappend clusters [scan $index %d] $inst
    } else {
      lappend unnamed [$inst getName]
    }
  }
  result [expr {[llength $unnamed] == 0}] "every spare named by its cluster ([llength $unnamed] not: [lrange $unnamed 0 3])"
  set unplaced 0
  foreach inst $spares {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  }
  result [expr {$unplaced == 0}] "every spare placed ($unplaced not)"

  # count the spares by master against the plan
  set planned [dict get $spare_plan clusters]
  set expected [dict create]
  foreach cell [spare_cluster_cells $spare_plan 0] {
    dict incr expected [lindex $cell 1] $planned
  }
  set found [dict create]
  foreach inst $spares {
    dict incr found [[$inst getMaster] getName]
  }
  set masters [dict keys $expected]
  foreach master [dict keys $found] {
    if {$master ni $masters} { lappend masters $master }
  }
  foreach master $masters {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    result [expr {$have == $want}] "spare $master $have, planned $want"
  }

  # check the clusters and their mix
  set numbers {}
  for {set index 0} {$index < $planned} {incr index} { lappend numbers $index }
  set indices [lsort -integer [dict keys $clusters]]
  result [expr {$indices eq $numbers}] "$planned spare clusters, numbered 0 to [expr {$planned - 1}] ([llength $indices] found)"
  set short {}
  set size [llength [spare_cluster_cells $spare_plan 0]]
  dict for {index insts} $clusters {
    set want [lsort [lmap cell [spare_cluster_cells $spare_plan $index] {join $cell " "}]]
    set have [lsort [lmap inst $insts {join [list [$inst getName] [[$inst getMaster] getName]] " "}]]
    if {$want ne $have} { lappend short [format c%02d $index] }
  }
  result [expr {[dict size $clusters] > 0 && [llength $short] == 0}] \
    "every spare cluster holds its mix of $size cells ([llength $short] not: [lrange $short 0 5])"

  # check the tie-off of every signal pin
  # An input is tied when its net is driven by the tie pin of a tie of the same cluster. The ties' own loads
  # are counted from their nets, so that a tie net also reaching other cells is found.
  set tie [dict get $spare_plan tie]
  set tie_pin [dict get $spare_plan tie_pin]
  set tie_fanout [dict get $spare_plan tie_fanout]
  set inputs 0
  set open 0
  set elsewhere 0
  set driving 0
  set largest 0
  set over 0
  set foreign 0
  dict for {index insts} $clusters {
    set tag [format "%sc%02d_" $prefix $index]
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq $tie} {
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          incr loads
          if {![string match ${tag}* [[$iterm getInst] getName]] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            incr foreign
          }
        }
        incr foreign [llength [$net getBTerms]]
        set largest [expr {max($largest, $loads)}]
        if {$loads > $tie_fanout} { incr over }
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT"} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { incr driving }
          continue
        }
        incr inputs
        if {$net eq "NULL"} {
          incr open
          continue
        }
        set drivers 0
        foreach pin [$net getITerms] {
          if {[[$pin getMTerm] getName] eq $tie_pin && [[[$pin getInst] getMaster] getName] eq $tie \
            && [string match ${tag}* [[$pin getInst] getName]]} {
            incr drivers
          }
        }
        if {$drivers != 1} { incr elsewhere }
      }
    }
  }
  set tied [expr {$inputs - $open - $elsewhere}]
  result [expr {$inputs > 0 && $tied == $inputs}] \
    "spare inputs tied low by their own cluster's ties ($tied of $inputs, $open open, $elsewhere on other nets)"
  result [expr {$over == 0}] "spare ties drive at most $tie_fanout inputs each (largest $largest, $over over)"
  result [expr {$foreign == 0}] "spare tie nets reach only their own cluster's inputs ($foreign other pins)"
  result [expr {$driving == 0}] "spare outputs drive nothing ($driving drive a pin)"

  # reach from every register to the centre of its nearest cluster
  set centres {}
  dict for {index insts} $clusters {
    set box [[lindex $insts 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set registers [spare_registers $block $prefix]
  set reach_limit [dict get $spare_plan reach_um]
  if {[llength $centres] && [llength $registers]} {
    lassign [spare_reach $registers $centres] worst worst_name
    result [expr {$worst <= $reach_limit * [$block getDbUnitsPerMicron]}] \
      [format "spare reach %.2f um (%s), at most %.0f" [um $worst] $worst_name $reach_limit]
  } else {
    result 0 "spare reach over [llength $registers] registers and [llength $centres] clusters"
  }
}

# scan chains
# Walk each chain from its scan_in port through SCD and Q to its scan_out port.
# Spare flops stand outside the chains with their scan pins tied low, so they are counted apart.
set scan_flops 0
set spare_flops 0
set loose 0
foreach inst $cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match ${prefix}* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} { incr loose }
}
result [expr {$scan_flops > 0 && $loose == 0}] "$scan_flops scan flops, $loose with an open scan pin"
# follow a scan net through its buffers to the next scan input or to the chain's scan_out
# A flop's output can feed repair buffers toward its functional loads beside the buffer toward the chain, so
# every buffer branch is searched.
proc next_in_chain {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach branch $frontier {
      foreach bterm [$branch getBTerms] {
        if {[$bterm getName] eq $port} { return [list port $branch] }
      }
      foreach pin [$branch getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set term [[$pin getMTerm] getName]
        if {$term eq "SCD" || ($master eq "sg13g2_dllrq_1" && $term eq "D")} { return [list inst $inst] }
        if {$term eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} { lappend buffers $inst }
      }
    }
    set frontier {}
    foreach inst $buffers {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend frontier $output }
    }
  }
  return [list none ""]
}
set chained 0
set chained_spares 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    lassign [next_in_chain $net "scan_out\[$chain\]"] kind inst
    if {$kind eq "port"} break
    if {$kind eq "none"} {
      set net NULL
      break
    }
    if {[string match ${prefix}* [$inst getName]]} {
      incr chained_spares
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr length
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  set reached [expr {$net ne "NULL" && $length > 0}]
  incr chained $length
  result $reached "chain $chain from scan_in to scan_out, $length flops"
  result [expr {![regexp {(sync|release)_stage\\?\[0\\?\]} $last]}] "chain $chain does not end on a first synchronizer stage ($last)"
}
result [expr {$chained == $scan_flops}] "chains hold every scan flop ($chained of $scan_flops, $spare_flops spare flops left out)"
result [expr {$chained_spares == 0}] "no spare flop in a chain ($chained_spares found)"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
