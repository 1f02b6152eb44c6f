# Clock path to one register, stage by stage, for the before-and-after table of the spare-cells record
# Loads the flat session of scripts/flat_timing.tcl (BANK_DIR, TOP_DIR, CORNER as there) and prints the
# capture clock path of the setup check into SINK's D pin with each stage's capacitance, slew and delay.
# Run: BANK_DIR=... TOP_DIR=... CORNER=slow SINK=inst sta -no_splash -threads 2 -exit runs/spare-cells/clock_trace.tcl
set flat_check clock_trace
set flat_only_load 1
set ::env(MODE) func
source scripts/flat_timing.tcl
if {![info exists ::env(SINK)]} { fail_input "SINK names no register" }
set pin [get_pins -quiet "$::env(SINK)/D"]
if {[llength $pin] != 1} { fail_input "no D pin on $::env(SINK)" }
report_checks -to $pin -path_delay max -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 4
puts "clock_trace: done"
