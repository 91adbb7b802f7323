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

# A view from the built tree carries the partition's own insertion delay in every arc.
set stage $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
read_libs
read_db $results/$stage.odb
read_constraints $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef -corner $corner $results/final/final.spef
} else {
  estimate_parasitics -placement
}

# The insertion delay that the view carries, for the top's tree
if {$::clock_tree_built} {
  report_clock_tree $results/reports/views_${corner}_clock.rpt
}

write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
# The abstract's obstructions reach 23 nm beyond the outline in y, over the pins' ends, so the top's
# router could only reach a south pin through a via on the pin, inside the block: 1,063 shorts. They
# are cut back to the outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set width  [dbu_to_um [[[ord::get_db_block] getDieArea] xMax]]
  set height [dbu_to_um [[[ord::get_db_block] getDieArea] yMax]]
  set in [open $views/$level.lef]
  set lines [split [read $in] \n]
  close $in
  set obstruction 0
  set out [open $views/$level.lef w]
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %g %g %g %g ;" $indent [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    puts $out $line
  }
  close $out
}
