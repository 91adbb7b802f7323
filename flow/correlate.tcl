set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1
set out_dir $::env(CORRELATE_DIR)
file mkdir $out_dir

# LIBRARIES
# Files in CORRELATE_LIBS replace the kit's files of the same name.
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  set libs {}
  foreach lib [kit_corner_libs $corner] {
    set other [file join $::env(CORRELATE_LIBS) [file tail $lib]]
    lappend libs [expr {$::env(CORRELATE_LIBS) ne "" && [file exists $other] ? $other : $lib}]
  }
  return $libs
}
read_libs
read_db $results/final.odb

# PARASITICS AND CONSTRAINTS
# The flow reads its constraints ahead of the parasitics, so the port budgets' reference register is
# picked on unloaded wires. With CORRELATE_SPEF_FIRST it is picked on the extracted ones. The
# parasitics are then read once more, because the timer keeps the reduced wire models of the first
# arrivals, which the constraints' output loads would not reach.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(CORRELATE_SPEF_$corner)
  }
}
if {$::env(CORRELATE_SPEF_FIRST)} {
  read_parasitics
}
read_constraints
set_propagated_clock [all_clocks]
read_parasitics

write_sdc -no_timestamp $out_dir/effective.sdc
set in [open $out_dir/effective.sdc]
set references {}
foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $in]] {
  lappend references $pin
}
close $in

# ENDPOINTS
set summary [open $out_dir/summary.txt w]
puts $summary "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}], corners $corners"
foreach reference [lsort -unique $references] {
  puts $summary "port budgets from $reference"
}
set endpoints [open $out_dir/endpoints.tsv w]
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      puts $endpoints [join [list $corner $side [format %.3f [get_property $end slack]] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
    }
    set worst [lindex $ends 0]
    puts $summary [format "%-5s %s %8.1f  %s from %s" $corner [dict get {max setup min hold} $side] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
  }
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 > $out_dir/hold_$corner.rpt
}
close $endpoints
close $summary
set in [open $out_dir/summary.txt]
puts [read $in]
close $in
