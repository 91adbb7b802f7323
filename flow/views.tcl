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

# The insertion delay that the view carries, for the top's tree, and the mean of the registers' earliest
# clock arrivals, as flat timing takes it for the link inputs' hold credit, at a few slews of the clock
# at the partition's pin, since the top's tree brings one
if {$::clock_tree_built} {
  report_clock_tree $results/reports/views_${corner}_clock.rpt
  set out [open $results/reports/views_${corner}_clock.rpt a]
  set clock_port [get_property [get_clocks core_clk] sources]
  foreach slew {0 20 40 60 80} {
    set_input_transition $slew $clock_port
    puts $out [format "%-11s %-5s earliest register arrival %7.1f at %d ps clock slew" core_clk $corner [earliest_register_arrival {}] $slew]
  }
  set_input_transition 0 $clock_port
  close $out
}

report_macro_slew $results/reports/views_${corner}_macro_slew.rpt $corner

write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib

# Parts of a rectangle outside another, as {x0 y0 x1 y1} lists
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $cx0)}]
  set right [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend pieces [list $left $y0 $right $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $left $cy1 $right $y1] }
  return $pieces
}

# Parts of the level's power grid outside its outline, as a dict from layer name to {x0 y0 x1 y1} lists
# in um: the rails on the outline's row boundaries and the via stacks on them reach up to half a pad
# beyond it (M1, M2 and V1 9 nm, M3 17 nm, M4, V3 and V4 12 nm, M5 23 nm). A part within one of the
# level's own pins on its layer (the top's M9 supply pins reach 9 nm beyond the die) is the pin's, and
# the view gives it as such.
proc grid_beyond_outline {block} {
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set beyond {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            lappend shapes [[$box getTechLayer] getName] \
              [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
          }
        } else {
          lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach {layer rect} $shapes {
          foreach piece [rect_minus $rect $outline] {
            lassign $piece x0 y0 x1 y1
            set pinned 0
            if {[dict exists $pins $layer]} {
              foreach pin [dict get $pins $layer] {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                  set pinned 1
                  break
                }
              }
            }
            if {!$pinned} {
              dict set beyond $layer [lmap value $piece {dbu_to_um $value}] 1
            }
          }
        }
      }
    }
  }
  return [dict map {layer rects} $beyond {dict keys $rects}]
}

# The abstract's obstructions reach 23 nm beyond the outline in y, over the pins' ends, so they are cut
# back to the outline, and the power grid's own shapes beyond it are added on their layers, so that
# the top's router keeps its spacing from the metal that is there and can still reach every pin. The
# abstract also blocks every occupied layer whole, M7 included, so the reserved M7 bands (the level's
# own M7 obstructions) are cut out of it again for the chip's buses.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set block  [ord::get_db_block]
  set width  [dbu_to_um [[$block getDieArea] xMax]]
  set height [dbu_to_um [[$block getDieArea] yMax]]
  set bands {}
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}]
    }
  }
  puts "views: [llength $bands] reserved M7 bands left open"
  set beyond [grid_beyond_outline $block]
  dict for {layer rects} $beyond {
    puts [format "views: %d power grid shapes on %s beyond the outline" [llength $rects] $layer]
  }

  set in [open $views/$level.lef]
  set lines [split [read $in] \n]
  close $in
  set obstruction 0
  set out [open $views/$level.lef w]
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]]
      if {$layer eq "M7"} {
        foreach band $bands {
          set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $band}]]
        }
      }
      set line [join [lmap piece $pieces {format "%sRECT  %g %g %g %g ;" $indent {*}$piece}] \n]
    } elseif {$obstruction && [regexp {^(\s*)END\s*$} $line -> indent]} {
      set obstruction 0
      dict for {layer rects} $beyond {
        puts $out "$indent  LAYER $layer ;"
        foreach rect $rects {
          puts $out [format "%s   RECT  %g %g %g %g ;" $indent {*}$rect]
        }
      }
    }
    puts $out $line
  }
  close $out
}
