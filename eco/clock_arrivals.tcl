set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1

# Late and early rise arrival at every register clock pin, in one corner a session
read_libs
read_db $::env(ARRIVAL_DB)
read_constraints
read_spef -corner $corners $::env(ARRIVAL_SPEF)
constraints_on_routes
set out [open $::env(ARRIVAL_OUT) w]
foreach pin [all_registers -clock_pins] {
  puts $out [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
