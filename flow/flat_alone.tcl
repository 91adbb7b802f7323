set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set corner [lindex $corners 0]
set mode   $::env(SIGNOFF_MODE)
set sdc    $::env(SDC_FILE)
set output $::env(LINK_HOLD_FILE)
set netlist $results/final/final.v
set spef    $results/final/final.spef

# INPUTS
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# LIBRARIES, NETLIST AND PARASITICS
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_verilog $netlist
if {![link_design -hier -no_black_boxes $level]} {
  fail "$level does not link on its own"
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![info exists ::link_inputs] || ![llength $::link_inputs]} {
  fail "$sdc names no link inputs"
}

# HOLD BY ENDPOINT FROM THE LINK INPUTS
# Only register and macro pins are kept. An output port reached from a link input is timed elsewhere
# in flat.
set paths [find_timing_paths -path_delay min -from $::link_inputs -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set out [open $output.partial w]
puts $out "link input hold of $level alone, mode $mode, corner $corner"
set count 0
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {[$endpoint is_top_level_port]} {
    continue
  }
  puts $out [format "%s %.1f %s" [get_full_name $endpoint] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  incr count
}
puts $out "END $count endpoints"
close $out
file rename -force $output.partial $output
puts "link input hold: $count endpoints of $level written to $output"
