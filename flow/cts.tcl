set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
load_stage place

set block [ord::get_db_block]
set_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# CLOCK WIRES
# The platform's clock wire value is M3's; the tree is routed on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from their registers,
# so they leave the clock net now and join a leaf of the register tree once it stands.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      set peers {}
      foreach peer [$net getITerms] {
        if {[$peer isClocked] && ![[[$peer getInst] getMaster] isBlock]} {
          lappend peers $peer
        }
      }
      lappend detached $term $peers
      $term disconnect
    }
  }
}
puts "cts: [expr {[llength $detached] / 2}] SRAM clock pins detached"

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Each SRAM gets a leaf of its own, a copy of the leaf buffer nearest its clock pin among those that
# drive its old registers, fed from the same branch and placed at the pin.
set count 0
foreach {term peers} $detached {
  lassign [$term getAvgXY] - pin_x pin_y
  set leaf ""
  foreach peer $peers {
    set driver [[$peer getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf [$driver getInst]
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    fail "no leaf of the tree drives the registers of [[$term getInst] getName]"
  }
  set branch [[$leaf findITerm A] getNet]
  # A netlist can't give a net and an instance one name, so the net is named apart.
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_leaf_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: [[$term getInst] getName] on a copy of [$leaf getName], %.1f um from its pin" [dbu_to_um $leaf_distance]]
  incr count
}
global_connect
detailed_placement

# TIMING AGAINST THE TREE
# Port budgets count from the mean register arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $results/reports/cts_clock.rpt

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_timing_summary $results/reports/cts_timing.rpt
report_design_area

save_stage cts
