# Top level closure round
# A second routed ECO, on the first one's layout and the sign-off extraction of it. The first round judged
# its edits on placement estimates of the nets it changed; this one sees those nets as routed, and mends what
# they left: clock pins over the sign-off slew limit, drivers over their capacitance limit, port registers
# away from their clock's mean arrival, and hold. Every net that no edit touches keeps its sign-off
# parasitics.

set work_home $::env(WORK_HOME)
set base $work_home/results/ihp-sg13g2/ppi_top/eco
set variant $work_home/results/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank_views $::env(BANK_VIEWS)
set_thread_count $::env(NUM_CORES)
file mkdir $variant

# the sign-off corners: slow and fast for timing, typical for the clock slew limit
define_corners slow fast typ
foreach {corner std sram spef} {
  slow slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C
  typ typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C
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
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set typ [sta::find_scene typ]
source flow/lib/eco_procs.tcl
source flow/lib/clock_procs.tcl
source flow/lib/clock_pad.tcl
set ::skew_inserted 0
eco_begin

# worst transition at a pin at the typical corner, in ns
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $::typ] max 0 6])}]
  }
  return $worst
}

# place of a pin in microns
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}

# clock pins over the slew limit
# Sign-off holds register clock pins to 150 ps at the typical corner. Each clock net with a pin above 135 ps
# gets a buf_8 for each group of its register pins that lie within 150 um of one another, at the group's
# middle, so that the long wire ends at a buffer input, which the limit does not cover.
set nets {}
foreach pin [all_registers -clock_pins] {
  if {[typical_slew $pin] <= 0.135} continue
  dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {net over} $nets {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  foreach group [spatial_groups $loads 150.0] {
    lassign $group members x y
    insert_buffer -net $net -load_pins $members -buffer_cell sg13g2_buf_8 \
      -buffer_name clock_slew_$split -net_name clock_slew_$split -location [list $x $y]
    incr split
  }
}
puts "eco: [dict size $nets] clock nets over the slew limit, $split buffers"

# estimate the edited nets
est::set_parasitics_src placement
estimate_cells clock_slew_*

# spoke RAM outputs near their limit
# The RAM's Liberty allows 64 fF on a read data pin. The first ECO buffers those over 52 fF on the flow
# layout's extraction, but its routing can lengthen a neighbour, and repair_design leaves a net that a macro
# drives. Every RAM output still over 52 fF at the slow corner gets a buffer right above its pin.
buffer_ram_outputs ram_output_late 52e-15 4.0
estimate_cells ram_output_late_*

# drivers near their capacitance limit
# The routed capacitance of a long data net can pass the Liberty limit of its driver where the flow's
# estimates kept it under. repair_design, with a 10% margin and long wires left alone, buffers or sizes
# exactly those drivers; every other net keeps its sign-off parasitics.
report_check_types -max_capacitance -violators
set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }
repair_design -max_wire_length 5000 -cap_margin 10

# give the new buffers room to drive
# repair_design sizes its fanout and wire buffers on placement estimates of their nets. A buf_1 that it
# chose for a sweep control fanout came out at 360 fF on the extraction of the routed round, against its
# 300 fF limit, so each buf_1 and buf_2 that it adds becomes a buf_4 (1.2 pF), and its nets are estimated again.
set upsized 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
  set cell [get_cells [$inst getName]]
  replace_cell $cell sg13g2_buf_4
  foreach net [get_nets -of_objects [get_pins -of_objects $cell]] { est::estimate_parasitic_net $net }
  incr upsized
}
puts "eco: $upsized new repair buffers made buf_4"

# bring the core_clk schedule to the extraction
# The tree step pads on placement estimates. On the sign-off extraction of the first ECO's layout, the
# partition pins are brought within a padding step of the latest, then the top's registers to the partitions'
# mean register arrival (pin plus the partition's mean insertion) with their group's offset, and each spoke
# RAM's clock to its offset. Registers and RAM clocks that come late first lose delay of the tree step's
# padding ahead of them, since delaying the partitions instead would take their registers past the 5.1 ns
# insertion limit.
set ::pad_prefix closure_skew
set ::pad_estimate {estimate_cells closure_skew_*}

# estimate the clock nets that the edits touch with the tree step's figures
set_wire_rc -clock -resistance 2.0e-3 -capacitance 1.5e-4
source constraints/skew_schedule.tcl
set insertion $::env(PARTITION_INSERTION_NS)
set partition_pins [get_pins $::env(PARTITION_CLOCK_PINS)]
set register_offsets {}
set ram_offsets {}
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne "ppi_top" || [dict get $entry clock] ne "core_clk"} continue
  foreach pin [get_pins -quiet [dict get $entry sinks]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set ram_offsets [get_full_name $pin] [dict get $entry offset_ns]
    } else {
      dict set register_offsets [get_full_name $pin] [dict get $entry offset_ns]
    }
  }
}
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e9}
}

# take delay out ahead of late macro pins
# Going up from the pins' driver, each delay cell of the tree step whose swap to a buf_2 saves at most
# 0.1 ns more than the lateness left becomes a buf_2 (the saving counted at the loads these cells meet), and
# its nets are estimated again. Padding then brings back what a swap took too much.
proc unpad_macro_pins {pins target offset} {
  set driver [driver_of [lindex $pins 0]]
  set late [tcl::mathfunc::min {*}[lmap pin $pins {expr {[slow_arrival $pin] - $target - $offset}}]]
  if {$late < $::pad_step} return
  set delays {sg13g2_dlygate4sd3_1 0.50 sg13g2_dlygate4sd2_1 0.21 sg13g2_dlygate4sd1_1 0.11}
  set removed {}
  set cell [clock_driver [[[ord::get_db_block] findInst $driver] findITerm A]]
  while {$cell ne "" && [string match *skew_* [$cell getName]] && [dict exists $delays [[$cell getMaster] getName]]} {
    set delay [dict get $delays [[$cell getMaster] getName]]
    if {$delay > $late + 0.1} break
    lappend removed [$cell getName]
    set late [expr {$late - $delay}]
    set cell [clock_driver [$cell findITerm A]]
  }
  puts [format "eco: %s drives %d macro pins, %d delay cells made buf_2, %.3f ns late after" $driver [llength $pins] \
    [llength $removed] $late]
  foreach cell_name $removed {
    replace_cell [get_cells $cell_name] sg13g2_buf_2
    foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $cell_name]]] { est::estimate_parasitic_net $net }
  }
}
# count padding cells at the loads they meet here
# The tree step's figures for the smaller cells hold for a light load. Ahead of a buf_8 or buf_16 input they
# take 10 to 25% longer at the slow corner, so that nearest rounding passed the want by up to 0.1 ns.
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

# lateness of the tree cells
# Returns the least lateness of the registers below each tree cell (only padding cells of the given masters,
# where any are given), each register's path of those cells from the top, and the count of registers late
# by a padding step or more. Where a dict of register names is given, only their paths are returned.
proc late_paths {clock target offsets masters {only {}}} {
  set lateness {}
  set paths {}
  set late 0
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    if {![dict exists $corners slow]} continue
    set name [get_full_name $pin]
    set over [expr {[dict get $corners slow] * 1e9 - $target - ([dict exists $offsets $name] ? [dict get $offsets $name] : 0.0)}]
    if {$over >= $::pad_step} { incr late }
    set path {}
    for {set cell [clock_driver [sta::sta_to_db_pin $pin]]} {$cell ne ""} {set cell [clock_driver $input]} {
      set input [paddable_input $cell]
      if {$input eq ""} break
      set cell_name [$cell getName]
      if {[llength $masters] && !([string match *skew_* $cell_name] && [[$cell getMaster] getName] in $masters)} continue
      if {![dict exists $lateness $cell_name] || $over < [dict get $lateness $cell_name]} {
        dict set lateness $cell_name $over
      }
      set path [linsert $path 0 $cell_name]
    }
    if {![dict size $only] || [dict exists $only $name]} { lappend paths $path }
  }
  list $lateness $paths $late
}

# the highest cell of each path that a dict holds, with its value
proc highest_on_paths {paths found} {
  set chosen {}
  foreach path $paths {
    foreach cell_name $path {
      if {![dict exists $found $cell_name]} continue
      dict set chosen $cell_name [dict get $found $cell_name]
      break
    }
  }
  return $chosen
}

# take padding out ahead of late registers
# Padding sized on estimates can leave registers late once the layout is extracted, and delay only goes in.
# Each register that arrives a padding step or more after the target plus its offset is late by that much;
# a padding cell can lose at most the least lateness of the registers below it, and none where a macro or
# partition clock pin hangs below it. The highest such cell on each register's path becomes a faster cell,
# the largest swap that saves no more than that lateness, and the rounds repeat until no swap is left.
# pad_registers then brings back any register that a swap left early.
proc unpad_registers {clock target offsets {allowance 0.02} {only {}}} {
  set block [ord::get_db_block]
  # savings at the slow corner of each swap, counted short against the padding tables above
  set swaps {
    sg13g2_dlygate4sd3_1 {sg13g2_buf_2 0.44 sg13g2_dlygate4sd1_1 0.33 sg13g2_dlygate4sd2_1 0.26}
    sg13g2_dlygate4sd2_1 {sg13g2_buf_2 0.17}
    sg13g2_dlygate4sd1_1 {sg13g2_buf_2 0.10}
  }
  for {set round 0} {$round < 8} {incr round} {
    set mixed [macro_tree_cells]

    lassign [late_paths $clock $target $offsets [dict keys $swaps] $only] lateness paths late

    # the largest swap of each cell that saves no more than its lateness allows
    set best {}
    dict for {cell_name over} $lateness {
      if {[dict exists $mixed $cell_name] || ($allowance > 0.02 && $over < $::pad_step)} continue
      set best_saving 0.0
      foreach {faster saving} [dict get $swaps [[[$block findInst $cell_name] getMaster] getName]] {
        if {$saving <= $over + $allowance && $saving > $best_saving} {
          dict set best $cell_name $faster
          set best_saving $saving
        }
      }
    }

    # swap the highest such cell on each path
    # The swap keeps the cell's pins and wires, so the nets keep their parasitics.
    set chosen [highest_on_paths $paths $best]
    dict for {cell_name faster} $chosen {
      replace_cell [get_cells $cell_name] $faster
    }
    set swapped [dict size $chosen]
    puts [format "clock: %s unpad round %d, target %.3f ns, %d registers late by %.2f ns or more, %d padding cells made faster" \
      $clock $round $target $late $::pad_step $swapped]
    if {!$swapped} return
    sta::worst_slack_cmd max
  }
}

# lift late branches over padding
# Where a branch is late but shares its padding with registers that are not, its top tree cell moves from
# the padding chain's output to the chain's input, skipping as many padding cells as its least lateness
# allows (their delay measured on the extraction) and the fanout limit of 8 leaves room, counting a chain
# that drove only this cell as gone. The net it joins is estimated again, and padding that is left driving
# nothing is removed.
proc bypass_padding {clock target offsets} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set mixed [macro_tree_cells]
    lassign [late_paths $clock $target $offsets {}] lateness paths late

    # the padding chain above each late cell that its lateness allows to skip
    set skips {}
    dict for {cell_name over} $lateness {
      if {$over < $::pad_step || [dict exists $mixed $cell_name] || [string match *skew_* $cell_name]} continue
      set input [paddable_input [$block findInst $cell_name]]
      set here [slow_arrival [get_pins $cell_name/[[$input getMTerm] getName]]]
      set skip ""
      set alone 1
      for {set pad [clock_driver $input]} {$pad ne "" && [string match *skew_* [$pad getName]]} {set pad [clock_driver $pad_input]} {
        if {![string match sg13g2_dlygate* [[$pad getMaster] getName]] && [[$pad getMaster] getName] ne "sg13g2_buf_2"} break
        set pad_input [$pad findITerm A]
        set saving [expr {$here - [slow_arrival [get_pins [$pad getName]/A]]}]
        set alone [expr {$alone && [llength [[[$pad findITerm X] getNet] getITerms]] == 2}]
        set loads [expr {[llength [[$pad_input getNet] getITerms]] - ($alone ? 1 : 0)}]
        if {$saving > $over + 0.02 || $loads > 8} break
        set skip [list $pad_input $saving]
      }
      if {$skip ne ""} { dict set skips $cell_name $skip }
    }

    # move the highest such cell on each path
    set moved [highest_on_paths $paths $skips]
    set joined {}
    dict for {cell_name skip} $moved {
      lassign $skip pad_input saving
      set input [paddable_input [$block findInst $cell_name]]
      set net [$pad_input getNet]
      $input disconnect
      $input connect $net
      dict set joined [$net getName] 1
    }

    # remove padding that drives nothing
    set removed 0
    for {set found 1} {$found} {} {
      set found 0
      foreach inst [$block getInsts] {
        if {![string match *skew_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$above ne "NULL"} { dict set joined [$above getName] 1 }
        incr removed
        set found 1
      }
    }
    foreach name [dict keys $joined] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { est::estimate_parasitic_net [get_nets $name] }
    }
    puts [format "clock: %s bypass round %d, target %.3f ns, %d branches lifted over padding, %d padding cells removed" \
      $clock $round $target [dict size $moved] $removed]
    if {![dict size $moved]} return
    sta::worst_slack_cmd max
  }
}

for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach pin $partition_pins { dict set pins [get_full_name $pin] [slow_arrival $pin] }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
  }
  set delayed 0
  dict for {name arrival} $pins {
    puts [format "eco: round %d, %s at %.3f ns, latest %.3f" $round $name $arrival $latest]
    if {$arrival < $latest - $::pad_step} {
      incr delayed [pad_ahead [get_pins [driver_of [get_pins $name]]/A] [expr {$latest - $arrival}] ${::pad_prefix}_pin]
    }
  }
  if {!$delayed} break
  {*}$::pad_estimate
}

# delay every partition pin by the same lift, and return the pins' arrivals
proc lift_partitions {partition_pins lift suffix} {
  foreach pin $partition_pins {
    pad_ahead [get_pins [driver_of $pin]/A] $lift ${::pad_prefix}_$suffix
  }
  {*}$::pad_estimate
  set pins {}
  foreach pin $partition_pins { dict set pins [get_full_name $pin] [slow_arrival $pin] }
  return $pins
}

# lift the partitions to the top's registers
# Delay only goes in, and the top's trees carry estimate errors both ways, so the partitions follow the
# median of the top's ordinary registers where that lies a padding step or more after them. On the
# extraction of top-rooted's closure layout the partitions' registers averaged 4.00 ns and the top's units
# 4.18 to 4.26 ns.
set pins {}
foreach pin $partition_pins { dict set pins [get_full_name $pin] [slow_arrival $pin] }
set times {}
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  if {[dict exists $register_offsets [get_full_name $pin]]} continue
  lappend times [expr {[dict get $corners slow] * 1e9}]
}
set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
set lift [expr {$median - [tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] - $insertion}]
puts [format "eco: top registers' median %.3f ns, partitions %.3f ns" $median [expr {$median - $lift}]]
if {$lift >= $::pad_step} {
  set pins [lift_partitions $partition_pins $lift lift]
}
set target [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] + $insertion}]
set late 0.0
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  set name [get_full_name $pin]
  set offset [expr {[dict exists $register_offsets $name] ? [dict get $register_offsets $name] : 0.0}]
  set late [expr {max($late, [dict get $corners slow] * 1e9 - $target - $offset)}]
}
puts [format "eco: partitions' mean register arrival %.3f ns, latest top register %.3f ns after its place" $target $late]
unpad_registers core_clk $target $register_offsets
bypass_padding core_clk $target $register_offsets

# centre the target under the latest register
# What the two steps above leave late cannot move, so the partitions and the padding of the top's early
# registers aim 0.12 ns before the latest ordinary register where that is later than the target. On the
# walker subtree's layout (top-subtree), with the aim at 0.25 ns, the spread was 0.602 ns, from partition 0's
# port registers at 4.061 ns to the readout fetch unit at 4.664 ns, which has no padding to lose. The target
# counts the partitions at pin plus 2.21 ns, 0.147 ns above their ordinary registers' mean, their own spread
# reaches 0.13 ns below that mean, and the latest register came out 0.06 ns later than this round's estimate,
# so the aim leaves about 0.1 ns of the 0.6 ns window.
sta::worst_slack_cmd max
set latest 0.0
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  if {[dict exists $register_offsets [get_full_name $pin]]} continue
  set latest [expr {max($latest, [dict get $corners slow] * 1e9)}]
}
set lift [expr {$latest - 0.12 - $target}]
puts [format "eco: latest ordinary register %.3f ns, target %.3f ns" $latest $target]
if {$lift >= $::pad_step} {
  set pins [lift_partitions $partition_pins $lift centre]
  set target [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] + $insertion}]
  puts [format "eco: partitions lifted %.3f ns, target %.3f ns" $lift $target]
}

# count the group offsets from the hierarchy's mean
# The schedule counts each offset from the mean of the ordinary core_clk registers of the whole hierarchy, not
# from the target. On the sign-off extraction of the walker subtree's layout (run top-subtree), the 1,267
# ordinary registers of each partition sat 2.063 ns behind its pin, 0.147 ns short of PARTITION_INSERTION_NS,
# and the top's 3,454 ordinary registers averaged 0.23 ns after them, so groups aimed at the target came out
# 0.175 ns (walker_acc) and 0.2 ns (spoke_ram_read) late. The groups now aim at the mean that the partition
# pins and the top's registers give, less 0.05 ns for the swaps, which came out slower than estimated.
set ordinary_insertion 2.063
set partition_registers [expr {1267 * [llength $partition_pins]}]
set total [expr {$partition_registers * ([tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] + $ordinary_insertion)}]
set count $partition_registers
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  if {[dict exists $register_offsets [get_full_name $pin]]} continue
  set total [expr {$total + max($target, [dict get $corners slow] * 1e9)}]
  incr count
}
set shift [expr {$total / $count - $target - 0.05}]
puts [format "eco: hierarchy mean %.3f ns, group offsets shifted %.3f ns from the target" [expr {$total / $count}] $shift]
set group_offsets [dict map {name offset} $register_offsets {expr {$offset + $shift}}]

# take padding out ahead of late groups
# A group's padding is mostly dlygate4sd3_1 cells, whose smallest swap saves 0.26 ns, so a group late by less
# (walker_acc by 0.14 ns on this round's estimates of top-subtree) kept all of it. Ahead of the groups a swap
# may save up to 0.15 ns more than the lateness, and padding brings the registers back to their offset.
unpad_registers core_clk $target $group_offsets 0.15 $group_offsets
pad_registers core_clk $target $group_offsets
dict for {name offset} $ram_offsets {
  unpad_macro_pins [get_pins $name] $target [expr {$offset + $shift}]
  sta::worst_slack_cmd max
  pad_macro_pins [get_pins $name] $target [expr {$offset + $shift}]
}
{*}$::pad_estimate

# port registers to their clock's mean arrival
# Sign-off holds every register on a port path to within 0.5 ns of its clock's mean arrival at each corner.
# The port registers are those that launch to an output and those whose data input an input reaches; the
# test inputs, held by case analysis in each mode, and the raw resets, bounded apart, are left out. A port
# register that arrives more than 0.3 ns early at the slow corner gets a buf_4 of its own near its clock pin
# and delay cells ahead of it for its lag, counted short, a round at a time; one that is late is only
# reported.
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk vid_clk pix_clk ring_clk scan_clk scan_en test_mode} || [string match *_rst_n $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getName] ne "D"} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set port_registers [get_full_name $cell] 1 }
}
puts "eco: [dict size $port_registers] port registers"
set padded 0
for {set round 0} {$round < 4} {incr round} {
  set delayed 0
  foreach clock {core_clk vid_clk pix_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[dict get $means slow] * 1e9}]
    dict for {pin corners} $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_registers $cell]} continue
      set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
      if {abs($offset) > 0.3} {
        puts [format "eco: %s port register %s at %+.3f ns from the mean, round %d" $clock $cell $offset $round]
      }
      if {$offset >= -0.3} continue
      set net [get_nets -of_objects $pin]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {![string match port_skew_* [get_name $driver]]} {
        insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
          -buffer_name port_skew_$padded -net_name port_skew_$padded -location [pin_place $pin]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        incr padded
      }
      incr padded [pad_ahead [get_pins -of_objects $driver -filter "direction == input"] [expr {-$offset}] port_delay]
      incr delayed
    }
  }
  estimate_cells port_*
  if {!$delayed} break
}

# time the tester's inputs for hold
# In shift mode the tester drives the functional inputs against the mean scan clock arrival, which the flow
# constraints leave out, so their hold repair is added here as in the first ECO.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {vid_t* pix_tready ring_rx_*}]

# give the tester's inputs a hold margin of their own
# Flat timing counts the tester's budget from a mean scan_clk arrival that takes in the partitions'
# registers, about 0.05 ns later than the sign-off's on the partitions' views, and the flow's mean is not
# shift mode's either: scan_in[1] into the walker, repaired to 0.08 ns here, kept 0.021 ns at sign-off and
# -0.032 ns flat. With 0.08 ns here, vid_tdata[4] into the video receiver still missed by 0.038 ns flat
# (top-gated), so the tester's inputs are repaired as if they came 0.15 ns earlier; a shift-mode input has
# a 40 ns period to give it.
set_input_delay {*}$outside -min -0.15 -add_delay [get_ports {scan_in* vid_t* pix_tready ring_rx_*}]

# buffer the slow edges
# repair_timing left the register file's path from recenter_request to range_step with a nand4_1 driving
# 135 fF at a 2.4 ns slew, 2.1 ns of its 9.3 ns (top-rooted). Every driver whose output edge takes more than
# 1.0 ns at the slow corner gets a buf_4 beside its pin for all its loads.
set slow_scene [sta::find_scene slow]
set slow_edges 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $slow_scene] max 0 6])}]
    }
    if {$slew <= 1.0} continue
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell sg13g2_buf_4 \
      -buffer_name slow_edge_$slow_edges -net_name slow_edge_$slow_edges -location [pin_place $pin]
    incr slow_edges
  }
}
estimate_cells slow_edge_*
puts "eco: $slow_edges slow edges buffered"

# buffer spoke RAM inputs near their slew limit
# The RAM's Liberty holds its inputs to 0.6 ns. A_DIN[18] of u_spoke_ram0 came out at 0.5958 ns at the slow
# corner on the extraction of one closure layout (top-subtree), over the sign-off's 0.5952 ns, though this
# round measured it under. Every spoke RAM input over 0.5 ns at the slow corner gets a buf_4 beside its pin.
set ram_inputs 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $slow_scene] max 0 6])}]
    }
    if {$slew <= 0.5} continue
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -buffer_name ram_input_$ram_inputs -net_name ram_input_$ram_inputs -location [pin_place $pin]
    incr ram_inputs
  }
}
estimate_cells ram_input_*
puts "eco: $ram_inputs spoke RAM inputs buffered"

# repair setup and hold
# Hold is repaired to 0.08 ns, since the nets that these edits and the repair add are still estimates. Setup
# keeps 0.2 ns: the clock nets that this round edits are rerouted, and the register file's path from
# recenter_request to range_step, repaired to +0.077 ns here, came out at -0.089 ns at sign-off (top-rooted).
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_timing -hold -hold_margin 0.08
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair antennas with a margin
# The router's own check passed a rerouted Metal4 net that sign-off's deck put at a ratio of 237 against 200
# (top-rooted), so the routed round repairs every net with a 30% margin. One repair with that margin still
# left two readout nets at 211 and 226, so up to two more rounds follow, each after a detailed route.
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
