# Partition instances without parameters

# The partition is read as a black box whose instances keep the RTL's parameters, and the netlist reader of
# the later stages takes none on a cell. The partition is built with the same default values.
set dump [tee -q -s result.string dump t:ppi_bank]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\?(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:ppi_bank
}
puts "blackbox: removed parameters [lsort -unique $names] from ppi_bank instances"
