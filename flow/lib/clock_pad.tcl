# Clock arrival padding

# instance that drives a clock pin's net, or "" at a port
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# root mux above a clock pin, or "" where none is
proc root_mux {iterm} {
  for {set cell [clock_driver $iterm]} {$cell ne ""} {set cell [clock_driver $input]} {
    if {[string match sg13g2_mux2_* [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} { return "" }
  }
  return ""
}

# clock input of a tree cell that delay may go ahead of, or "" for a root mux, a root driver or logic
proc paddable_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { return [$inst findITerm CLK] }
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return "" }
  set input [$inst findITerm A]
  set above [clock_driver $input]
  if {$above ne "" && [string match sg13g2_mux2_* [[$above getMaster] getName]]} { return "" }
  return $input
}

# tree cells above macro and partition clock pins, as a dict of names
proc macro_tree_cells {} {
  set mixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A_CLK B_CLK core_clk}} continue
      for {set cell [clock_driver $iterm]} {$cell ne ""} {set cell [clock_driver $input]} {
        set input [paddable_input $cell]
        if {$input eq ""} break
        dict set mixed [$cell getName] 1
      }
    }
  }
  return $mixed
}

# groups of pins whose places lie at most span microns apart along the longer side of their box, each as
# {pins x y} with the group's middle in microns
proc spatial_groups {pins span} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set places {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend places [list $pin [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set groups {}
  set group {}
  foreach place [lsort -real -index $axis $places] {
    if {[llength $group] && [lindex $place $axis] - [lindex $group 0 $axis] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $place
  }
  lappend groups $group
  lmap group $groups {
    list [lmap place $group {lindex $place 0}] \
      [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
  }
}

# smallest lag that padding corrects, in ns
# Delay cells come in steps of about 0.1 ns at the slow corner, so a lag under half a step is left.
set ::pad_step 0.05

# name prefix of the padding cells, and how the nets are estimated again after each round
# A routed ECO keeps the sign-off parasitics and estimates only the nets at its own cells.
set ::pad_prefix skew
set ::pad_estimate {estimate_parasitics -placement}

# delay cells ahead of one pin for a lag
# The bulk goes in dlygate4sd3_1 cells (0.57 ns at the slow corner with a light load), and the rest in the
# pair of smaller cells (dlygate4sd2_1 0.28 ns, dlygate4sd1_1 0.21 ns, buf_2 0.10 ns) whose sum lies
# nearest to it, so that each round leaves at most half a step.
proc pad_cells {delay} {
  set long [expr {int($delay / 0.57)}]
  set rest [expr {$delay - 0.57 * $long}]
  set small {sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_2 0.10}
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

proc pad_ahead {pin delay prefix} {
  set cells [pad_cells $delay]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  foreach cell $cells {
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_ahead $cell $net [list $pin] ${prefix}_$::skew_inserted [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  return [llength $cells]
}

# bring a clock's registers to one arrival
# Each register wants the target (or the clock's latest arrival) plus its group's offset. A tree cell can be
# delayed by the least that any register below it wants, so delay goes ahead of the highest cell that wants
# a padding step or more and leads only to registers, and the rounds repeat until no such cell is left.
proc pad_registers {clock target offsets} {
  set block [ord::get_db_block]
  set split 0
  for {set round 0} {$round < 10} {incr round} {
    set arrivals {}
    set iterms {}
    set pins {}
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
      if {![dict exists $corners slow]} continue
      dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
      dict set iterms [get_full_name $pin] [sta::sta_to_db_pin $pin]
      dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $arrivals]} return
    set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $arrivals]] : $target}]

    set mixed [macro_tree_cells]

    # find what each tree cell wants
    set wants {}
    set parents {}
    set early 0
    dict for {name arrival} $arrivals {
      set want [expr {$goal + ([dict exists $offsets $name] ? [dict get $offsets $name] : 0.0) - $arrival}]
      if {$want >= $::pad_step} { incr early }
      set child ""
      for {set cell [clock_driver [dict get $iterms $name]]} {$cell ne ""} {set cell [clock_driver $input]} {
        set input [paddable_input $cell]
        if {$input eq ""} break
        set cell_name [$cell getName]
        if {![dict exists $wants $cell_name] || $want < [dict get $wants $cell_name]} { dict set wants $cell_name $want }
        if {$child ne ""} { dict set parents $child $cell_name }
        set child $cell_name
      }
    }

    # delay the highest cells that want it
    set padded 0
    set cells 0
    dict for {cell_name want} $wants {
      if {$want < $::pad_step || [dict exists $mixed $cell_name]} continue
      if {[dict exists $parents $cell_name]} {
        set parent [dict get $parents $cell_name]
        if {![dict exists $mixed $parent] && [dict get $wants $parent] >= $::pad_step} continue
      }
      set input [paddable_input [$block findInst $cell_name]]
      set pin [get_pins $cell_name/[[$input getMTerm] getName]]
      incr cells [pad_ahead $pin $want ${::pad_prefix}_pad]
      incr padded
    }
    puts [format "clock: %s round %d, target %.3f ns, %d registers early by %.2f ns or more, %d tree cells delayed by %d cells" \
      $clock $round $goal $early $::pad_step $padded $cells]

    # split early registers off their buffer
    # The tree builder hangs some registers on a buffer that also drives later leaves. Where no cell is left
    # to delay, the early registers of each such buffer get a buffer of their own for each group of them
    # within 200 um, at the group's middle, which the next round delays.
    if {!$padded} {
      if {!$early || $split} return
      set groups {}
      dict for {name arrival} $arrivals {
        set want [expr {$goal + ([dict exists $offsets $name] ? [dict get $offsets $name] : 0.0) - $arrival}]
        set driver [clock_driver [dict get $iterms $name]]
        if {$want < $::pad_step || $driver eq ""} continue
        dict lappend groups [[[dict get $iterms $name] getNet] getName] [dict get $pins $name]
      }
      dict for {net loads} $groups {
        foreach group [spatial_groups $loads 200.0] {
          lassign $group members x y
          insert_ahead [expr {[llength $members] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $net $members \
            ${::pad_prefix}_split_$::skew_inserted [list $x $y]
        }
      }
      puts "clock: $clock round $round, early registers of [dict size $groups] buffers split off"
      set split 1
    }
    {*}$::pad_estimate
  }
}

# bring macro clock pins to their offset
# The pins of each driver share its delay, so each driver is delayed by the least that its pins want, when
# that is a padding step or more. Pins that come late are only reported. Returns the cells inserted.
proc pad_macro_pins {pins target offset} {
  set drivers {}
  foreach pin $pins {
    dict lappend drivers [driver_of $pin] $pin
  }
  set cells 0
  dict for {driver loads} $drivers {
    set want [tcl::mathfunc::min {*}[lmap pin $loads {
      expr {$target + $offset - [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e9}
    }]]
    puts [format "clock: %s drives %d macro pins that want %.3f ns more" $driver [llength $loads] $want]
    if {$want >= $::pad_step} {
      incr cells [pad_ahead [get_pins $driver/A] $want ${::pad_prefix}_macro]
    }
  }
  return $cells
}
