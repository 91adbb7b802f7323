set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl

# One corner a session: with both loaded, the fast view would get the slow clock-to-output.
set corner [lindex $corners 0]
set views  $results/views
file mkdir $views

# The model would count the clock port's driving cell into every arc, so it is written without one.
set in [open $::env(SDC_FILE)]
set lines [split [read $in] \n]
close $in
set sdc $views/${level}_views.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $out

read_libs
read_db $results/$::env(VIEW_STAGE).odb
read_constraints $sdc
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
