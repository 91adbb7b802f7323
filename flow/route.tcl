set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set reports $results/reports

# GLOBAL ROUTE
# The guides are made again from the repaired placement, as at the end of the last stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose

# DETAILED ROUTE
# A further call starts from the wires left and clears knots that the first one gave up on. The router
# rests once two calls end alike, so each call after the first draws its choices from another seed.
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $route_rounds} {incr round} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
    -or_seed [expr {$round - 1}] {*}$route_options
  set markers [drc_markers $reports/route_drc.rpt]
  puts "route: round $round leaves $markers violations"
  if {$markers == 0} {
    break
  }
}
if {$markers > 0} {
  fail "$markers router violations are left after $route_rounds rounds"
}

# ANTENNAS
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "route: [drc_markers $reports/route_drc.rpt] violations after antenna repair"
}

save_stage route
