# Release 1.3 functional ECO of the top level, fanout

# Run by make ppi_top-fix-run on the routed edit that flow/ppi_top/eco_fix.tcl saved, in a session of its own:
# repair_antennas crashed in dbInst::getBBox in a session that had edited and routed before it, twice.
set work_home $::env(WORK_HOME)
set work $::env(FIX_WORK)
set_thread_count $::env(NUM_CORES)
read_db $work/routed.odb
set block [ord::get_db_block]

# split copied drivers over the fanout limit
# Synthesis leaves fanout repair to the flow, and repair_design on the edits left one copied buffer driving
# ten loads against Liberty's limit of 8. Each copied driver over the limit gets a clone of its own master on
# the same inputs, which takes the half of the loads that lies furthest to the right, and stands at their
# centre. Only the clone moves in legalizing. The touched nets lose their wires and are routed from a new
# global route, which keeps the wires of every other net.
set fanout_limit 8
set split {}
foreach inst [$block getInsts] {
  if {![string match eco_fix_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} continue
      if {[string match *antenna* [[[$other getInst] getMaster] getName]]} continue
      lappend loads $other
    }
    if {[llength $loads] > $fanout_limit} { lappend split [list $inst $iterm $loads] }
  }
}
set touched {}
foreach entry $split {
  lassign $entry inst iterm loads
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
      lappend touched [$input getNet]
    }
  }
  set net [odb::dbNet_create $block [[$iterm getNet] getName]_split]
  [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  lappend touched [$iterm getNet] $net
  set loads [lsort -integer -index 1 [lmap load $loads {list $load [lindex [$load getAvgXY] 1]}]]
  set moved [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $entry 0}]
  set sx 0; set sy 0
  foreach load $moved {
    lassign [$load getAvgXY] found x y
    incr sx $x; incr sy $y
    $load disconnect
    $load connect $net
  }
  $clone setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $clone setPlacementStatus PLACED
  puts "eco: split [$inst getName] ([[$inst getMaster] getName]), [llength $loads] loads, [llength $moved] to [$clone getName]"
}
if {[llength $split]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match *_split [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 30 -allow_congestion
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $work_home/reports/ihp-sg13g2/ppi_top/$::env(FLOW_VARIANT)/5_route_drc.rpt
}
puts "eco: [llength $split] copied drivers split for fanout"

write_db $work/split.odb
puts "eco: wrote $work/split.odb"
