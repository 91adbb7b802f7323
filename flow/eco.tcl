set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1
load_stage route
limit_macro_slew
set_propagated_clock [all_clocks]
set reports $results/reports
set block [ord::get_db_block]

# TIMING ON THE ROUTES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $results/eco
write_spef $results/eco/route.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco/route.spef
}
constraints_on_routes
report_timing_summary $reports/eco_before.rpt

# REPAIR
# Hold and slew misses that only the extracted routes show are mended with new cells. Cells that were there stay where they are, so
# only new and resized ones are legalized and only their nets are routed again.
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $load_misses capacitance limits missed on the routes"
if {$slew_misses + $load_misses > 0} {
  repair_design
}
# Hold cells that the routes no longer need in full step down one size where their path is short of
# setup and has hold to spare: setup repair does not size them.
set stepped 0
foreach inst [$block getInsts] {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_max] >= $setup_margin || [get_property $pin slack_min] < $hold_margin + 10} {
    continue
  }
  set smaller [expr {$size > 1 ? "HB[expr {$size - 1}]xp67_ASAP7_75t_$vt" : "BUFx2_ASAP7_75t_$vt"}]
  $inst swapMaster [[ord::get_db] findMaster $smaller]
  incr stepped
}
puts "eco: $stepped hold cells stepped down"
partition_clocks_to_mean
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
if {[llength $partitions] && [info exists link_credit_margin]} {
  puts "eco: [link_credit_hold $link_credit_margin $link_credit_cell] hold cells in front of link inputs"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net that gained, lost or moved a pin loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "eco: [drc_markers $reports/eco_drc.rpt] violations"
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# Timing of the new cells on estimated wires; the final stage extracts the routes again.
estimate_parasitics -global_routing
report_timing_summary $reports/eco_after.rpt

save_stage eco
