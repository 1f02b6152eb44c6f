# Macro clock pins before the tree

# The tree builder balances macro clock pins against the registers, which undoes a planned early arrival.
# Take the scheduled macro pins of this level off their nets now; the clock step joins them again at their
# gate's or mux's output, ahead of the register tree, and trims them with delay cells.
source constraints/skew_schedule.tcl
set ::skew_detached {}
dict for {group entry} $skew_schedule {
  if {[dict get $entry level] ne $::env(DESIGN_NAME) || [dict get $entry offset_ns] >= 0} continue
  foreach pin [get_pins -quiet [dict get $entry sinks]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    dict set ::skew_detached [$iterm getInst] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# partition clock pins
# A partition's registers sit its own insertion behind its clock pin, so the pin is held off the tree too
# and joined near the root, where the clock step trims it against the top's registers.
if {[info exists ::env(PARTITION_CLOCK_PINS)]} {
  foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::skew_detached [$iterm getInst] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [dict size $::skew_detached] macro and partition clock pins held off the tree"
