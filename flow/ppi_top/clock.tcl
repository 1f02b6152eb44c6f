# Top level clock tree

source $::env(FLOW_LIB)/clock_procs.tcl
source $::env(FLOW_LIB)/clock_pad.tcl
source $::env(BLOCK_DIR)/legalize.tcl
set ::skew_inserted 0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock wires as the router lays them
# The platform estimates a clock wire at 2.49 ohm and 0.145 fF a micron, near Metal2. The routed top lays
# its clock nets 42% on Metal4, 29% on Metal2, 26% on Metal3 and 3% on Metal5, and its long runs up the spine
# on Metal4 (0.63 ohm a micron). Against the sign-off extraction of the routed top (run top-closure), the
# platform's figures put the top's registers 0.30 ns late on average and up to 1.0 ns late behind long wires,
# so padding sized from them left those registers early; 0.6 ohm and 0.169 fF a micron put every register
# within 0.15 ns of the extraction (0.036 ns standard deviation) and the partition pins within 0.06 ns.
#
# The clock trees of the 12.68 mm2 floorplan, with its narrow spine, come out slower: against the sign-off
# extraction of its flow layout (runs/top-clock-cal) 0.6 ohm and 0.169 fF a micron put the top's registers
# 0.256 ns early on average, and 2.0 ohm and 0.15 fF a micron 0.051 ns early (standard deviation 0.145 ns).
set_wire_rc -clock -resistance 2.0e-3 -capacitance 1.5e-4

# join the held pins and drive the roots
join_held_pins
estimate_parasitics -placement
drive_roots

# give early register groups a tree of their own
# The tree builder hangs a group with a negative offset on the same leaves as its gate's other registers,
# and padding only delays, so the group stays as late as its neighbours (walker_acc 0.256 ns off its
# -0.3 ns in run top-rooted). Its registers move to a tree of their own under the gate's root driver, with
# leaves of at most eight registers and branches of at most eight leaves, placed among them by the step
# below, and padding then brings them to the offset. Tree buffers left without loads are removed.
proc split_groups {places limit} {
  if {[llength $places] <= $limit} { return [list $places] }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $places]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc group_centre {places} {
  list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / [llength $places]}]
}

proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  return $loads
}

proc prune_branch {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [real_loads $net]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || \
        [string match clock_root_* [$driver getName]] || [string match clock_trunk_* [$driver getName]]} break
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

proc own_subtree {group pins} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set by_root {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set root [clock_driver_above [branch_root $iterm]]
    dict lappend by_root $root $pin
  }
  dict for {root members} $by_root {
    if {$root eq ""} {
      puts "clock: $group, [llength $members] registers without a root driver keep their leaves"
      continue
    }
    set root_net [[[$block findInst $root] findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [real_loads $root_net]] >= 8} {
      puts "clock: $group, root $root already drives eight loads, so its registers keep their leaves"
      continue
    }

    # move the registers to a net of their own
    set places {}
    set old_nets {}
    set net [odb::dbNet_create $block clock_group_${group}_$::skew_inserted]
    $net setSigType CLOCK
    foreach pin $members {
      set iterm [sta::sta_to_db_pin $pin]
      dict set old_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      lappend places [list $pin [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    lassign [group_centre $places] x y
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_group_$::skew_inserted]
    incr ::skew_inserted
    [$driver findITerm A] connect $root_net
    [$driver findITerm X] connect $net
    $driver setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    $driver setPlacementStatus PLACED

    # leaves, then branches, until the driver has eight loads or fewer
    set level 0
    while {[llength $places] > 8} {
      set next {}
      foreach chunk [split_groups $places 8] {
        lassign [group_centre $chunk] x y
        set loads [lmap place $chunk {lindex $place 0}]
        insert_ahead sg13g2_buf_8 [$net getName] $loads clock_group_$::skew_inserted [list $x $y]
        [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
        lappend next [list [get_pins [driver_of [lindex $loads 0]]/A] $x $y]
      }
      set places $next
      incr level
    }

    set removed 0
    foreach name [dict keys $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL"} { incr removed [prune_branch $old] }
    }
    puts "clock: $group, [llength $members] registers moved under $root in $level levels, $removed emptied tree buffers removed"
  }
}

# root driver that a gate or root mux feeds, or "" where there is none
proc clock_driver_above {root} {
  if {$root eq "" || $root eq "port"} { return "" }
  set cell [[ord::get_db_block] findInst $root]
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match clock_root_* [[$load getInst] getName]]} { return [[$load getInst] getName] }
    }
  }
  return ""
}

source constraints/skew_schedule.tcl
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $::env(DESIGN_NAME) || [dict get $entry offset_ns] >= 0} continue
  set registers [lmap pin [get_pins -quiet [dict get $entry sinks]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set pin
  }]
  if {[llength $registers]} { own_subtree $group $registers }
}
estimate_parasitics -placement

# run a trunk from each partition's gate to its pin
# Each partition pin hangs on its own gate at the core root, at the foot of the spine, and faces the spine
# 1.0 mm or 2.6 mm above the root. A chain of buf_16 on the spine's centre line carries each gate's clock to
# its pin's height, with stations evenly spaced at most 700 um apart, and the four chains run side by side
# 8 um apart. A buf_16 takes about 0.13 ns at the slow corner, so long stations keep the partitions'
# insertion down. The tree builder never sees these nets.
set partition_pins [get_pins $::env(PARTITION_CLOCK_PINS)]
set trunk_x 0.0
foreach pin $partition_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set trunk_x [expr {$trunk_x + $x / double($units) / [llength $partition_pins]}]
}
set lane 0
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $partition_pins] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x height
  set height [expr {$height / double($units)}]
  set lane_x [expr {$trunk_x + 8.0 * ($lane - 1.5)}]
  set station [[$block findInst [driver_of $pin]] getLocation]
  set trunk_y [expr {[lindex $station 1] / double($units)}]
  set count [expr {int(ceil(($height - $trunk_y) / 700.0)) - 1}]
  set step [expr {($height - $trunk_y) / ($count + 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set trunk_y [expr {$trunk_y + $step}]
    insert_ahead sg13g2_buf_16 [get_full_name [get_nets -of_objects $pin]] [list $pin] clock_trunk_$::skew_inserted \
      [list $lane_x $trunk_y]
  }
  insert_ahead sg13g2_buf_16 [get_full_name [get_nets -of_objects $pin]] [list $pin] clock_trunk_$::skew_inserted \
    [list $lane_x $height]
  puts [format "clock: trunk to %s, %d stations at x %.1f" [get_full_name $pin] [expr {$count + 1}] $lane_x]
  incr lane
}

repair_clock_wires
detailed_placement

# place each branch of the tree among its loads
# Moving the tree off the partitions and repairing its long wires leaves some branches at the foot of the
# spine, a millimetre from the registers they drive, whose clock edges then take 0.3 to 0.6 ns. The tree
# builder also hangs dummy loads on some buffers. Leaves go first: each tree buffer whose loads are only
# register clock pins and dummy loads goes to the placed cell nearest its registers' middle, and loses its
# dummy loads. Then each tree buffer whose loads are only placed tree buffers and registers follows them,
# level by level, so that the long wire runs once, above the branch, rather than to every leaf. Root
# drivers, the partition trunk and the schedule's cells stay where they are.
proc tree_buffer {inst} {
  set name [$inst getName]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  if {[string match clock_root_* $name] || [string match clock_trunk_* $name] || [string match *skew_* $name]} { return 0 }
  set output [$inst findITerm X]
  expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}
}

# split the leaves whose registers lie far apart
# A gated branch with few registers, or a cluster along the spine, can spread one leaf's registers over a
# millimetre; its buffer then drives them through a long wire whose edges break the clock slew limit at the
# far registers. Each leaf whose registers span more than 200 um gets a buf_8 for each group of them within
# 200 um, at the group's middle, and is then placed with the rest of the tree.
set clustered 0
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} { set loads {}; break }
    lappend loads $pin
  }
  if {[llength $loads] < 2} continue
  set groups [spatial_groups $loads 200.0]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    lassign $group members x y
    insert_ahead sg13g2_buf_8 [get_full_name [get_nets -of_objects [lindex $members 0]]] $members clock_cluster_$::skew_inserted [list $x $y]
    [[sta::sta_to_db_pin [lindex $members 0]] getNet] setSigType CLOCK
    incr clustered
  }
}
puts "clock: $clustered register groups of spread leaves buffered"

set spots [placed_spots 4]
set placed {}
set moved 0
set dummies 0
for {set level 0} {$level < 12} {incr level} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] || ![tree_buffer $inst]} continue
    set xs {}
    set ys {}
    set loose {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      if {[string match clkload* [$load getName]]} {
        lappend loose $load
        continue
      }
      if {!($term eq "CLK" && ![[$load getMaster] isBlock]) && !($term eq "A" && [dict exists $placed [$load getName]])} {
        set xs {}
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    lappend found [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $loose]
  }
  if {![llength $found]} break
  foreach entry $found {
    lassign $entry inst x y loose
    dict set placed [$inst getName] 1
    lassign [$inst getLocation] from_x from_y
    if {abs($from_x - $x) + abs($from_y - $y) < 100 * $units} continue
    foreach load $loose {
      odb::dbInst_destroy $load
      incr dummies
    }
    move_to_nearest $inst $spots $x $y
    incr moved
  }
  puts "clock: level $level, [llength $found] tree buffers placed"
}
puts "clock: $moved tree buffers moved among their loads, $dummies dummy loads removed"
detailed_placement

# Port budgets count from the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
drive_macro_groups
estimate_parasitics -placement

# align the partitions
# Each partition pin gets a buf_8 beside it. The partitions' registers sit their own insertion behind the
# pin, and the latest of them sets the arrival that every core_clk register of the top is brought to. The
# nearer pair's trunks take delay cells ahead of their pin drivers until every pin lies within a padding
# step of the latest, and the fast corner is reported beside it.
set insertion $::env(PARTITION_INSERTION_NS)
set drivers {}
foreach pin $partition_pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_ahead sg13g2_buf_8 [get_full_name [get_nets -of_objects $pin]] [list $pin] skew_${cell}_driver_$::skew_inserted \
    [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  dict set drivers $cell [list $pin [get_pins [driver_of $pin]/A]]
}
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {cell entry} $drivers {
    dict set arrivals $cell [expr {[group_arrival [list [lindex $entry 0]] core_clk] + $insertion}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set delayed 0
  dict for {cell arrival} $arrivals {
    set pin_arrivals [::clock_arrival::at_vertex [lindex [[lindex [dict get $drivers $cell] 0] vertices] 0] rise]
    set fast_pin [expr {[dict exists $pin_arrivals core_clk fast] ? [dict get $pin_arrivals core_clk fast] * 1e9 : -1.0}]
    puts [format "skew: %s round %d, partition registers at %.3f ns, latest %.3f, pin at %.3f ns fast" \
      $cell $round $arrival $latest $fast_pin]
    if {$arrival >= $latest - $::pad_step} continue
    incr delayed [pad_ahead [lindex [dict get $drivers $cell] 1] [expr {$latest - $arrival}] skew_$cell]
  }
  if {!$delayed} break
  estimate_parasitics -placement
}
set core_target $latest

# keep the top's latest register within reach
# Padding only delays, so a top register whose tree alone arrives after the partitions' registers stays
# late. Where the latest ordinary register of the top arrives more than 0.2 ns after them, every partition pin
# takes the difference, so that the top's spread stays centred on the partitions.
source constraints/skew_schedule.tcl
set grouped {}
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $::env(DESIGN_NAME)} continue
  foreach pin [get_pins -quiet [dict get $entry sinks]] { dict set grouped [get_full_name $pin] 1 }
}
set top_latest 0.0
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  if {[dict exists $grouped [get_full_name $pin]]} continue
  set top_latest [expr {max($top_latest, [dict get $corners slow] * 1e9)}]
}
set lag [expr {$top_latest - 0.2 - $core_target}]
puts [format "skew: top registers up to %.3f ns before padding, partitions at %.3f" $top_latest $core_target]
if {$lag >= $::pad_step} {
  dict for {cell entry} $drivers {
    pad_ahead [lindex $entry 1] $lag skew_$cell
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {cell entry} $drivers {
    dict set arrivals $cell [expr {[group_arrival [list [lindex $entry 0]] core_clk] + $insertion}]
  }
  set core_target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "skew: partition pins delayed %.3f ns, partition registers at %.3f to %.3f ns" $lag \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $core_target]
}

# bring the registers to their arrival
# Every core_clk register of the top is brought to the partitions' arrival, less its group's offset, and the
# other clocks' registers to their own latest arrival. Delay goes ahead of the highest buffer whose
# registers all need it.
set offsets {}
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $::env(DESIGN_NAME) || [dict get $entry clock] ne "core_clk"} continue
  foreach pin [get_pins -quiet [dict get $entry sinks]] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { dict set offsets [get_full_name $pin] [dict get $entry offset_ns] }
  }
}
pad_registers core_clk $core_target $offsets

# bring the other clocks' registers to their latest arrival before padding
# Padding rounds to the nearest cell and can pass a register's want by up to half a step, so the target is
# taken once, or the latest register would move it up each round.
set other_targets {}
foreach clock {vid_clk pix_clk ring_clk} {
  set times [lmap corners [dict values [lindex [::clock_arrival::measure $clock] 1]] {expr {[dict get $corners slow] * 1e9}}]
  dict set other_targets $clock [tcl::mathfunc::max {*}$times]
  pad_registers $clock [dict get $other_targets $clock] {}
}

trim_macro_groups

# bring them again once the delay cells are legal
# Legalizing the delay cells moves some of them off their buffers, and trimming the RAM drivers loads the
# branch above them, so a second pass catches the registers that this left early.
detailed_placement
estimate_parasitics -placement
pad_registers core_clk $core_target $offsets
dict for {clock target} $other_targets {
  pad_registers $clock $target {}
}
detailed_placement
estimate_parasitics -placement

# bring every root to the core root in shift mode
# scan_clk passes every root mux in shift mode, and the core root's tree is some 4 ns deeper than the
# video, pixel and ring roots'. Delay cells ahead of those muxes' scan inputs bring their registers to the
# core root's mean, so that shift paths between roots and the tester's ports see no skew, and the hold repair
# leaves the functional crossings alone. Functional mode never passes these cells.
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  dict for {pin corners} [lindex [::clock_arrival::measure scan_clk] 1] {
    set mux [root_mux [sta::sta_to_db_pin $pin]]
    if {$mux ne ""} { dict lappend arrivals $mux [expr {[dict get $corners slow] * 1e9}] }
  }
  set means [dict map {mux times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set target [dict get $means u_core_clock_mux/u_cell]
  set cells 0
  dict for {mux mean} $means {
    puts [format "clock: scan_clk round %d, %s registers at %.3f ns, core root at %.3f" $round $mux $mean $target]
    if {$mean < $target - 0.25} { incr cells [pad_ahead [get_pins $mux/A1] [expr {$target - $mean}] skew_scan] }
  }
  if {!$cells} break
  detailed_placement
  estimate_parasitics -placement
}

lassign [::clock_arrival::measure core_clk] clock registers means
set times [lmap corners [dict values $registers] {expr {[dict get $corners slow] * 1e9}}]
puts [format "clock: core_clk registers from %.3f to %.3f ns before repair" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
repair_on_tree

# report the schedule as built
source $::env(FLOW_LIB)/skew_report.tcl
