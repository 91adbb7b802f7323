set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl

# DESIGN
read_lefs
read_libs
read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set cell_area [netlist_cell_area]
puts [format "netlist: %d instances, standard-cell area %.1f um2" [llength [$block getInsts]] $cell_area]

# OUTLINE, MACROS, TAPS AND PINS
source $flow_dir/$level/floorplan.tcl

check_macros
report_floorplan $results/reports/floorplan.rpt
save_stage floorplan
