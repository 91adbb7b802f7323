source [file dirname [file normalize [info script]]]/handoff.tcl

# SESSION
# Every corner is loaded with its parasitics ahead of the constraints, so the port budgets count from
# the register nearest the mean clock arrival at all three corners at once.
set ::clock_tree_built 1
read_handoff_layout
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# STANDALONE SDC
# The writer names the slow library in set_driving_cell, which a session at another corner does not
# load, so the cell is left to the libraries that are read.
write_sdc -digits 6 $checks/${level}_$mode.written.sdc
set in [open $checks/${level}_$mode.written.sdc]
set lines [split [string trimright [read $in]] \n]
close $in
set out [open $handoff/${level}_$mode.sdc w]
puts $out "# Constraints of $level in mode $mode, from constraints/$level.sdc with every value resolved"
puts $out "# on the routed layout; times in ps, capacitances in fF. Written by flow/handoff_sdc.tcl."
foreach line $lines {
  puts $out [regsub {^(set_driving_cell) -library \S+} $line {\1}]
}
close $out

report_endpoint_slacks $checks/${level}_$mode.written.txt
