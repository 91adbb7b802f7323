set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1
load_stage cts
limit_macro_slew

set_repair_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set reports $results/reports

# GATED CLOCK NETS
# The tree gives its nets a double-spaced rule. At the top the nets below the hub's clock gates are short
# and lie in the channel that the hub's own wiring fills, so they take the normal spacing.
if {!$gated_clock_rule} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && ![llength [[clock_root $net] getBTerms]]} {
      $net setNonDefaultRule NULL
    }
  }
}

# FIRST ROUTE AND REPAIR
global_route -allow_congestion
estimate_parasitics -global_routing
if {$global_route_repair} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
if {"grt" in $hold_repair_stages} {
  repair_hold $hold_margin
}

# A hold cell hung on an SRAM's write data breaks the slew limit on its input. Design repair mends
# that, and hold repair then pads only the SRAM pins that the faster net now misses. The top has no
# SRAMs and keeps its long wires unbuffered.
if {$global_route_repair} {
  repair_design
  if {"grt" in $hold_repair_stages} {
    repair_hold $hold_margin -hold_missed_only
  }
}
adopt_strays
detailed_placement
check_placement -verbose
check_supply_pins

# ROUTE TO JUDGE
global_route -allow_congestion -verbose -congestion_report_file $reports/grt_congestion.rpt -guide_file $results/route/route.guide
estimate_parasitics -global_routing
report_timing_summary $reports/grt_timing.rpt
report_design_area
if {[file exists $flow_dir/$level/channels.tcl]} {
  set guide_file $results/route/route.guide
  set channel_report $reports/grt_channels.rpt
  source $flow_dir/$level/channels.tcl
}

save_stage grt
write_def $results/route/grt.def
