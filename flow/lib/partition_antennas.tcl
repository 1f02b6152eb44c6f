# Antenna diodes at the partitions' edges

# The partition's abstract states no antenna areas, so nets across its edge can break the antenna rule in
# the GDS while the router's check passes. Put a diode beside each partition input and beside each gate
# that a partition output drives, then legalize them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
proc add_diode {net x y} {
  upvar 1 block block diode diode added added
  set inst [odb::dbInst_create $block $diode "partition_diode_$added"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr added
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $pin || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna: $added diodes at partition pins"
global_connect
detailed_placement
check_placement
