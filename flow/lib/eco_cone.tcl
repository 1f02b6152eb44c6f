# Fan-in cone of some netlist pins

# CONE_ENDPOINT names one pin or several, separated by spaces. Their cones are walked together, so that a cell
# that two of them share is listed once.

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_views $::env(BANK_VIEWS)
set endpoints $::env(CONE_ENDPOINT)
file delete -force $::env(CONE_FILE)

# read the synthesized netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $bank_views/ppi_bank.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $bank_views/ppi_bank_typ.lib
read_verilog $::env(CONE_NETLIST)
link_design ppi_top
puts "cone: read $::env(CONE_NETLIST)"

set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }

# find the endpoints
set outputs {}
set queue {}
foreach endpoint $endpoints {
  set split [string last / $endpoint]
  set endpoint_inst [$block findInst [string range $endpoint 0 $split-1]]
  if {$endpoint_inst eq "NULL"} { error "cone: no instance for $endpoint" }
  set endpoint_iterm [$endpoint_inst findITerm [string range $endpoint $split+1 end]]
  if {$endpoint_iterm eq "NULL" || [$endpoint_iterm getNet] eq "NULL"} { error "cone: $endpoint is not connected" }
  dict set outputs $endpoint [[$endpoint_iterm getNet] getName]
  lappend queue [$endpoint_iterm getNet]
}

# walk back to registers, macros and ports
# Every net met on the way is either driven by a cone cell or becomes a boundary net, named by what drives it
# there, since only registers, macros and ports keep their names from one synthesis to the next.
set cells {}
set boundary {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1

  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port ne ""} {
    dict set boundary $name [list port $port]
    continue
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "cone: net $name has no driver" }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set boundary $name [list macro [$inst getName] $pin]
    continue
  }
  if {[dict exists $registers [$inst getName]]} {
    dict set boundary $name [list register [$inst getName] $pin]
    continue
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { error "cone: the walk reached the clock gate [$inst getName]" }

  dict set cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend queue [$iterm getNet]
  }
}

# list each cell's pins on cone nets
# An output that feeds only logic outside the cone is left off, so that its copy drives nothing else.
set listed {}
dict for {name flag} $cells {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $seen [$net getName]]} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  lappend listed [list $name [[$inst getMaster] getName] $pins]
}
set kinds {}
dict for {net source} $boundary { dict incr kinds [lindex $source 0] }
puts "cone: [join $endpoints {, }] [expr {[llength $endpoints] > 1 ? "have" : "has"}] [llength $listed] cells and [dict size $boundary] boundary nets ($kinds)"

# match the boundary in the routed database
# Every register, macro and port must be found there by name with the same pin, since the copy joins the cone
# to the nets they drive.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(CONE_DB)
set routed_block [[$routed getChip] getBlock]
set missing 0
dict for {net source} $boundary {
  lassign $source kind name pin
  if {$kind eq "port"} {
    set found [expr {[$routed_block findBTerm $name] ne "NULL"}]
  } else {
    set inst [$routed_block findInst $name]
    set found [expr {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"}]
  }
  if {$found} {
    puts "cone: boundary $kind $name [expr {$kind eq "port" ? "" : $pin}]"
  } else {
    puts "cone: FAIL, boundary $kind $name $pin has no match in $::env(CONE_DB)"
    incr missing
  }
}
if {$missing} { error "cone: $missing boundary drivers have no match in the routed database" }

# write the cone
file mkdir [file dirname $::env(CONE_FILE)]
set out [open $::env(CONE_FILE) w]
puts $out "# Fan-in cone of [join $endpoints {, }], written by flow/lib/eco_cone.tcl"
puts $out [list set cone_outputs $outputs]
puts $out [list set cone_cells {}]
foreach cell [lsort -index 0 $listed] {
  puts $out [list lappend cone_cells $cell]
}
puts $out [list set cone_boundary {}]
dict for {net source} $boundary {
  puts $out [list dict set cone_boundary $net $source]
}
close $out
puts "cone: wrote $::env(CONE_FILE)"
