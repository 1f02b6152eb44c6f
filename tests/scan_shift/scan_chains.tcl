# Scan chains of a netlist

# find the level
# SCAN_LEVEL names the level (ppi_bank or ppi_top), BANK_NETLIST and TOP_NETLIST its netlists.
set level $::env(SCAN_LEVEL)
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# read the netlists
read_liberty $library
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${master}_typ_1p20V_25C.lib
}
read_verilog $::env(BANK_NETLIST)
if {$level eq "ppi_top"} { read_verilog $::env(TOP_NETLIST) }
link_design $level

# find the leaf loads and output ports on the whole net behind a pin
proc loads_of {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_hierarchical]} continue
    set direction [sta::pin_direction $load]
    if {[$load is_top_level_port] ? $direction eq "output" : $direction eq "input"} { lappend found $load }
  }
  $pins finish
  return $found
}

# find the next scan flop or scan output after a pin, with the inversions and lockups on the way
proc next_stage {pin} {
  set found {}
  set front [list [list $pin 0 0]]
  while {[llength $front]} {
    set later {}
    foreach entry $front {
      lassign $entry from inversions lockups
      foreach load [loads_of $from] {
        if {[$load is_top_level_port]} {
          if {[string match scan_out* [get_full_name $load]]} { lappend found [list $load $inversions $lockups] }
          continue
        }
        set inst [$load instance]
        set master [get_name [$inst cell]]
        set port [$load port_name]
        if {[string match sg13g2_sdf* $master] && $port eq "SCD"} {
          lappend found [list $load $inversions $lockups]
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master] && $port eq "A"} {
          lappend later [list [$inst find_pin X] $inversions $lockups]
        } elseif {[string match sg13g2_inv_* $master] && $port eq "A"} {
          lappend later [list [$inst find_pin Y] [expr {$inversions + 1}] $lockups]
        } elseif {[string match sg13g2_dllrq_* $master] && $port eq "D"} {
          lappend later [list [$inst find_pin Q] $inversions [expr {$lockups + 1}]]
        }
      }
    }
    set front $later
  }
  return $found
}

# follow each chain
# A chain runs from its scan_in port through buffers, inverters, delay cells and lockup latches to the SCD pin
# of each scan flop in turn, and ends at its scan_out port. SCAN_CHAINS_FILE gets one line a chain: index,
# flops, inversions modulo 2 and lockup latches.
set output [open $::env(SCAN_CHAINS_FILE) w]
set failed 0
set chains [get_ports scan_in*]
foreach port [lsort -dictionary [lmap port $chains {get_full_name $port}]] {
  regexp {\[([0-9]+)\]} $port -> index
  set pin [sta::get_port_pin [get_ports $port]]
  set flops 0
  set inversions 0
  set lockups 0
  set end ""
  while {$end eq ""} {
    set stages [next_stage $pin]
    if {[llength $stages] != 1} {
      puts "scan_chains: chain $index splits or ends after $flops flops at [get_full_name $pin]: [llength $stages] next stages"
      set failed 1
      break
    }
    lassign [lindex $stages 0] next more_inversions more_lockups
    incr inversions $more_inversions
    incr lockups $more_lockups
    if {[$next is_top_level_port]} {
      set end [get_full_name $next]
      break
    }
    incr flops
    set pin [[$next instance] find_pin Q]
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "scan_chains: chain $index from $port ends at '$end'"
    set failed 1
    continue
  }
  puts "scan_chains: chain $index, $port to $end, $flops flops, $inversions inversions, $lockups lockup latches"
  puts $output "$index $flops [expr {$inversions % 2}] $lockups"
}
close $output
exit $failed
