set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
load_stage floorplan

set block [ord::get_db_block]
set die_w [dbu_to_um [[$block getDieArea] dx]]
set die_h [dbu_to_um [[$block getDieArea] dy]]

# GRID
source $flow_dir/$level/pdn.tcl

# SUPPLY CHECKS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/reports/grid_$net.rpt} message]} {
    fail "supply $net is not connected: $message"
  }
}
check_supply_pins

save_stage pdn
