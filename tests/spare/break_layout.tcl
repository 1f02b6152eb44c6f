# Broken copies of a spare layout

read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set out $::env(BREAK_DIR)

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "break_layout: no instance $name" }
  return $inst
}

# open one spare input
# The spares are marked dont_touch, and odb refuses to change their pins until the mark is cleared.
set inst [find_inst $block spare_c05_sdfrbpq_1_0]
$inst setDoNotTouch 0
set iterm [$inst findITerm RESET_B]
set net [$iterm getNet]
if {$net eq "NULL"} { error "break_layout: spare_c05_sdfrbpq_1_0/RESET_B is already open" }
$iterm disconnect
write_db $out/open_input.odb
puts "break_layout: RESET_B of spare_c05_sdfrbpq_1_0 left open in $out/open_input.odb"
$iterm connect $net

# move one input from the tie with the fewest loads to the one with the most
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_c10_tie_* [$inst getName]]} continue
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL"} { lappend tie_nets [list [expr {[llength [$net getITerms]] - 1}] $net] }
}
if {[llength $tie_nets] < 2} { error "break_layout: cluster 10 has [llength $tie_nets] tie nets" }
set tie_nets [lsort -integer -index 0 $tie_nets]
set from [lindex $tie_nets 0 1]
set to [lindex $tie_nets end 1]
foreach pin [$from getITerms] {
  if {[[$pin getMTerm] getIoType] eq "INPUT"} {
    set moved $pin
    break
  }
}
[$moved getInst] setDoNotTouch 0
$moved disconnect
$moved connect $to
write_db $out/over_fanout.odb
puts "break_layout: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved from [$from getName] to [$to getName]\
  ([expr {[llength [$to getITerms]] - 1}] loads) in $out/over_fanout.odb"
$moved disconnect
$moved connect $from

# remove cluster 20 with its tie nets
set cluster {}
foreach inst [$block getInsts] {
  if {[string match spare_c20_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend cluster $inst
  }
}
if {[llength $cluster] == 0} { error "break_layout: no cell of cluster 20" }
foreach net [$block getNets] {
  if {[string match spare_c20_tie_*_lo [$net getName]]} { odb::dbNet_destroy $net }
}
foreach inst $cluster {
  odb::dbInst_destroy $inst
}
write_db $out/no_cluster.odb
puts "break_layout: [llength $cluster] cells of cluster 20 removed in $out/no_cluster.odb"
