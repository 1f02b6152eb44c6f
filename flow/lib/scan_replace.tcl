# Scan flops

# Swap every flop for its scan twin before any supply pin is connected, because scan_replace fails on this kit
# once they are. The scan data pins are stitched by location after global placement.
scan_replace

# tie scan enables to the port
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SCE]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $enable_net
    incr swapped
  }
}
puts "scan: $swapped flops on scan_en"
