# Constraints against the ones sign-off read

# Run in sta with REPLAY_LEVEL, REPLAY_MODE and REPLAY_DIR. Sign-off hashes only the mode's file, not the
# files that it sources, so the handed-off set is read again and written out as sign-off wrote it. The
# reference pin of each port delay follows the extraction, which this session does not read, so it is left
# out of the comparison.
set level $::env(REPLAY_LEVEL)
set mode $::env(REPLAY_MODE)
set signoff_dir $::env([expr {$level eq "ppi_bank" ? "BANK_DIR" : "TOP_DIR"}])
set out $::env(REPLAY_DIR)/${level}_$mode.replayed.sdc
set written $signoff_dir/timing/$mode/slow_1p08V_125C/effective.sdc

# read the level's netlist at the slow corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if {$level eq "ppi_top"} {
  read_liberty $::env(BANK_VIEWS)/ppi_bank_slow.lib
}
read_verilog $signoff_dir/layout/final.v
link_design $level

# read and write the constraints
# The sign-off session counts capacitance in fF.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_cmd_units -capacitance fF
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out

# compare without header and reference pins
proc constraint_lines {path} {
  set stream [open $path]
  set lines {}
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend lines [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $line ""]
  }
  close $stream
  return $lines
}
if {![file readable $written]} {
  puts "FAIL sdc_replay $level $mode: no constraints written by sign-off at $written"
  exit 1
}
set ours [constraint_lines $out]
set theirs [constraint_lines $written]
set differing 0
foreach line $ours other $theirs {
  if {$line ne $other} {
    if {$differing < 5} { puts "sdc_replay: now  $line\nsdc_replay: then $other" }
    incr differing
  }
}
if {$differing} {
  puts "FAIL sdc_replay $level $mode: $differing of [llength $theirs] lines differ from $written"
  exit 1
}
puts "PASS sdc_replay $level $mode: [llength $ours] lines as sign-off read them"
