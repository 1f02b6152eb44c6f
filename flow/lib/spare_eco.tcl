# Spare cell ECO on a routed, signed-off layout
#
# Run in openroad with SPARE_LEVEL (ppi_bank or ppi_top), SPARE_START (the released routed database),
# WORK_HOME and FLOW_VARIANT (the variant to write), and NUM_CORES. With SPARE_QUERY=1 it stops after the
# cover and the site query and writes nothing.
#
# The plan (flow/LEVEL/spare_plan.tcl, from the design plan's Spare cells section) gives the mix of a
# cluster, the reach, the cover radius and the cluster count. Every placed cell keeps its place: only the
# filler cells inside each cluster's box are taken out, and the spares go on the free sites of the box.

set level $::env(SPARE_LEVEL)
set start $::env(SPARE_START)
set query [expr {[info exists ::env(SPARE_QUERY)] && $::env(SPARE_QUERY) eq "1"}]
set_thread_count $::env(NUM_CORES)
source flow/lib/spare_procs.tcl
source flow/$level/spare_plan.tcl

read_db $start
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [format %.2f [expr {$value / double($::units)}]] }

# the clusters: every box of free sites that holds one, then a greedy cover of the registers by them
set registers [spare_registers $block [dict get $spare_plan prefix]]
set rows [spare_rows $block]
set occupied [spare_occupied $block $rows]
set site_width [lindex [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] 3]
set width [expr {round([dict get $spare_plan box_um] * $units / $site_width) * $site_width}]
set radius [expr {round([dict get $spare_plan reach_um] * $units)}]
set template [spare_cluster_cells $spare_plan 0]
# Where the logic leaves no box of the plan's size that holds a cluster, boxes of twice the rows and half as
# wide again, then three times the rows and twice as wide, spread a cluster's cells over the gaps. The
# compact boxes come first in the list, so the cover takes them on a tie.
set candidates {}
foreach {row_scale width_scale} [dict get $spare_plan box_scales] {
  set nrows [expr {[dict get $spare_plan box_rows] * $row_scale}]
  set scaled [expr {round($width * $width_scale / $site_width) * $site_width}]
  set found [spare_candidates $rows $occupied $registers $radius $nrows $scaled $template]
  puts "spare: $level, [llength $found] boxes of $nrows rows by [um $scaled] um hold a cluster of [llength $template] cells"
  lappend candidates {*}$found
}
puts "spare: $level, [llength $registers] registers, [llength $candidates] candidate clusters"
set picked [spare_cover $registers $candidates $radius]
puts "spare: [llength $picked] clusters cover every register within [dict get $spare_plan reach_um] um of a cluster's centre"
set planned [dict get $spare_plan clusters]
if {!$query && [llength $picked] != $planned} {
  error "spare: the cover gives [llength $picked] clusters, the plan $planned"
}

# number the clusters from the south-west, in bands of 200 um from south to north
proc spare_by_centre {a b} {
  lassign [lindex $a 0] ax ay
  lassign [lindex $b 0] bx by
  set band [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$ay / $band != $by / $band} { return [expr {$ay / $band < $by / $band ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}
set picked [lsort -command spare_by_centre $picked]
set packings {}
set cluster_centres {}
set index 0
foreach candidate $picked {
  lassign $candidate centre placed box
  lappend packings [spare_rename $placed $spare_plan $index]
  lappend cluster_centres $centre
  lassign $centre cx cy
  lassign $box bx0 by0 bx1 by1
  puts [format "spare: cluster %02d centre (%s, %s), %d cells in (%s, %s) to (%s, %s)" $index [um $cx] [um $cy] \
    [llength $placed] [um $bx0] [um $by0] [um $bx1] [um $by1]]
  incr index
}
lassign [spare_reach $registers $cluster_centres] worst worst_name
puts "spare: largest register distance to a cluster's centre [um $worst] um ($worst_name), plan [dict get $spare_plan reach_um] um"
if {$worst > [dict get $spare_plan reach_um] * $units} {
  error "spare: $worst_name lies [um $worst] um from its nearest cluster, over the plan's reach"
}
if {$query} {
  exit 0
}

# open the global routing before the edits
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# take out the fillers in each box, place the cluster and tie its inputs
set variant_dir $::env(WORK_HOME)/results/ihp-sg13g2/$level/$::env(FLOW_VARIANT)
file mkdir $variant_dir
set removed [open $variant_dir/spare_fillers_removed.txt w]
set added 0
set tied 0
set taken 0
set fillers [spare_fillers $block]
foreach placed $packings {
  # the fillers under the cluster's cells
  foreach cell $placed {
    lassign $cell name master x y
    set m [[ord::get_db] findMaster $master]
    foreach filler [spare_fillers_in $fillers $y $x [expr {$x + [$m getWidth]}]] {
      puts $removed [$filler getName]
      dict set fillers $y [lsearch -all -inline -not -exact [dict get $fillers $y] $filler]
      odb::dbInst_destroy $filler
      incr taken
    }
  }
  set insts [spare_place_cluster $block $placed]
  incr tied [spare_tie_cluster $block $spare_plan $insts]
  incr added [llength $insts]
}
close $removed
puts "spare: $added cells added in [llength $packings] clusters, $tied inputs tied, $taken fillers taken out"
global_connect
check_placement -verbose

# route the tie nets
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(WORK_HOME)/reports/ihp-sg13g2/$level/$::env(FLOW_VARIANT)/5_route_drc.rpt

# repair antennas on the rerouted nets
# The diodes need free sites beside their gates, so every filler goes and every other cell is locked while
# they are legalized.
if {[check_antennas -verbose]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[repair_antennas]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_route -droute_end_iter 64 -verbose 1
  } else {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  if {[check_antennas -verbose]} { error "spare: antenna violations left after repair" }
}

# fill the rest of each box and connect the supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# keep the spares from later repairs, which would remove cells that drive nothing
# It comes after the last global_connect, which skips dont_touch cells and would leave their supplies open.
foreach inst [$block getInsts] {
  if {[string match [dict get $spare_plan prefix]* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# write the variant's fill stage
write_db $variant_dir/6_1_fill.odb
file copy -force [file dirname $start]/6_1_fill.sdc $variant_dir/6_1_fill.sdc
puts "spare: wrote $variant_dir/6_1_fill.odb"
