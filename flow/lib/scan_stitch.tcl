# Scan chain stitching

# The chains are cut from one snake through the placed flops, grouped by clock root, so that a chain crosses
# from one root to the next at most a few times. A lockup latch, open while the launching clock is low, sits
# at each such crossing. Synchronizer stages stay together in stage order, so a first stage feeds only its own
# second stage and no chain ends on it.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band [expr {20.0 * [$block getDbUnitsPerMicron]}]

# find the clock root of a flop
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[string match *clock_mux/u_cell $name]} { return $name }
    set master [[$driver getMaster] getName]
    set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} { return $name }
    set net [$pin getNet]
  }
  return ""
}

# collect flops and synchronizer groups
set units {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*(?:sync|release)_stage)\\?\[([0-9]+)\\?\]} $name -> stem stage]} {
    dict lappend groups $stem [list $stage $inst]
    continue
  }
  lappend units [list $inst]
}
dict for {stem stages} $groups {
  set ordered {}
  foreach entry [lsort -integer -index 0 $stages] { lappend ordered [lindex $entry 1] }
  lappend units $ordered
}

# order by clock root, then as a snake over bands of rows
# The root with the most flops comes last, so that every chain ends in it and each scan output has one clock.
set keyed {}
set sizes {}
foreach unit $units {
  set first [lindex $unit 0]
  set root [clock_root $first]
  dict incr sizes $root [llength $unit]
  lassign [$first getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $root $row $along $unit]
}
set ::scan_sizes $sizes
dict for {root size} $sizes { puts "scan: $size flops on $root" }
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -command {apply {{a b} {
  set order [expr {[dict get $::scan_sizes [lindex $a 0]] - [dict get $::scan_sizes [lindex $b 0]]}]
  expr {$order ? $order : [string compare [lindex $a 0] [lindex $b 0]]}
}}} $keyed]
set flops {}
foreach entry $keyed { lappend flops {*}[lindex $entry 3] }
set total [llength $flops]
puts "scan: $total flops in $chains chains"

# cut into chains of equal length, never after a synchronizer's inner stage
set cuts {}
for {set chain 1} {$chain < $chains} {incr chain} {
  set at [expr {$chain * $total / $chains}]
  while {$at < $total - 1 && [regexp {(sync|release)_stage\\?\[0\\?\]} [[lindex $flops [expr {$at - 1}]] getName]]} {
    incr at
  }
  lappend cuts $at
}
lappend cuts $total

# find the tie cell behind a tied-off port, and the pin or port that it drives on the way
proc tie_source {port} {
  set load $port
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return [list $inst $load] }
    set load [$inst findITerm A]
    if {$load eq "NULL"} { return "" }
    set net [$load getNet]
  }
  return ""
}

# make a lockup latch
set ::scan_block $block
set ::scan_latches 0
proc lockup {from_net clock_net near} {
  set block $::scan_block
  set name "scan_lockup_$::scan_latches"
  incr ::scan_latches
  set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $tie setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_q"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $high
  [$tie findITerm L_HI] connect $high
  [$latch findITerm Q] connect $out
  return $out
}

# buffer a scan port
# Every port that switches needs a cell of its own between it and the logic, so each scan port gets a
# buffer beside it.
proc port_buffer {bterm name} {
  set block $::scan_block
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch each chain from its port to its port
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [lindex $cuts $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $port scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set previous_inst ""
  for {set index $start} {$index < $end} {incr index} {
    set inst [lindex $flops $index]
    set data $previous
    if {$previous_inst ne "" && [clock_root $previous_inst] ne [clock_root $inst]} {
      set data [lockup $previous [[$previous_inst findITerm CLK] getNet] $previous_inst]
    }
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $data
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      [$inst findITerm Q] connect $previous
    }
    set previous_inst $inst
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [tie_source $out_port]
  if {$tied eq ""} {
    utl::error FLW 901 "scan_out\[$chain\] is not tied off in the netlist"
  }
  lassign $tied tie load
  $load disconnect
  if {$load eq $out_port} {
    set buffer [port_buffer $load scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm X] connect $buffered
    $load connect $buffered
  } else {
    $load connect $previous
  }
  if {[llength [[[$tie findITerm L_LO] getNet] getITerms]] == 1} {
    set tie_net [[$tie findITerm L_LO] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [expr {$end - $start}] flops, from [[lindex $flops $start] getName] to [[lindex $flops [expr {$end - 1}]] getName]"
  set start $end
}
puts "scan: $::scan_latches lockup latches"
