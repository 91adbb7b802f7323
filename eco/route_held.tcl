set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl

# PATCHED LAYOUT
# Read from DEF: a net made special in a session loaded from the .odb crashes the tool.
read_lefs
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set routed {}
set in [open $::env(HELD_NETS)]
foreach name [split [read $in] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $in

# CLEARED AREAS
# Wires of other nets on M1 to M3 over a cell of the patch whose pins they shut in, and wires of any
# layer at a violation of an earlier attempt, are routed again too. The areas, grown by the access
# room, are binned on a 5 um grid. Clock nets stay held: a trunk routed again around held wires
# came out 49 ps later at a partition's clock pin.
set bin [um_to_dbu 5.0]
set room [um_to_dbu 0.1]
set areas {}
set in [open $::env(HELD_FREE)]
foreach line [split [read $in] \n] {
  switch [lindex $line 0] {
    cell {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 3]
    }
    area {
      set area [list {*}[lmap value [lrange $line 1 4] {um_to_dbu $value}] 99]
    }
    default {
      continue
    }
  }
  lassign $area x0 y0 x1 y1 top
  set area [list [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}] $top]
  for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
    for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
      dict lappend areas $x,$y $area
    }
  }
}
close $in

proc over_area {shape} {
  global areas bin
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
  } else {
    set layer [$shape getTechLayer]
  }
  set level [$layer getRoutingLevel]
  set box [$shape getBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $areas $x,$y]} {
        continue
      }
      foreach area [dict get $areas $x,$y] {
        lassign $area ax0 ay0 ax1 ay1 top
        if {$level <= $top && $x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD NETS
# Every other wired net becomes special, its wires special wires of the same shapes, so that the
# router keeps them as they are and routes around them.
set held 0
set freed {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kept {}
  set blocking 0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {!$clock && [over_area $shape]} {
      set blocking 1
      break
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend kept [list $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend kept [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$blocking} {
    odb::dbWire_destroy $wire
    lappend freed [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $kept {
    odb::dbSBox_create $swire {*}$item NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
odb::delete_dbShape $shape
odb::delete_dbWireShapeItr $shapes
set out [open $::env(HELD_FREED) w]
puts $out [join $freed \n]
close $out
puts "route_held: $held nets held, [dict size $routed] to route and [llength $freed] freed"

# SPACING TO THE TRUNKS
# A special wire keeps no rule of its own, so new wires were laid at the layer's spacing beside the
# held clock trunks, which tripled their coupling in run r15. The nets routed here take the trunks'
# rule instead, which keeps its spacing to every held wire.
set trunk_rule ""
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    set trunk_rule [$net getNonDefaultRule]
    break
  }
}
if {$trunk_rule ne ""} {
  foreach name [concat [dict keys $routed] $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $trunk_rule
    }
  }
  puts "route_held: the routed nets keep the spacing of [$trunk_rule getName]"
}

# ROUTE
# A metal fix routes on its own layers, so that the masks above them stay.
set layers [expr {[info exists ::env(HELD_LAYERS)] ? $::env(HELD_LAYERS) : $signal_layers}]
set_routing_layers -signal $layers -clock $clock_layers
set_global_routing_layer_adjustment $layers $layer_adjustment
foreach {adjusted adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $adjusted $adjustment
}
if {[info exists ::env(HELD_ADJUSTMENTS)]} {
  foreach {adjusted adjustment} $::env(HELD_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $adjusted $adjustment
  }
}

# CLOCK WIRES KEPT CLEAR
# On the given layers, the global route leaves no room in the tiles that a held clock wire crosses, so
# that no routed net runs beside it on its own layer.
set cleared 0
if {[info exists ::env(HELD_CLOCK_LAYERS)]} {
  set margin [um_to_dbu 1.0]
  set die [$block getDieArea]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(HELD_CLOCK_LAYERS)} {
          continue
        }
        set area [lmap value [list [expr {max([$box xMin] - $margin, [$die xMin])}] \
          [expr {max([$box yMin] - $margin, [$die yMin])}] [expr {min([$box xMax] + $margin, [$die xMax])}] \
          [expr {min([$box yMax] + $margin, [$die yMax])}]] {dbu_to_um $value}]
        set_global_routing_region_adjustment $area -layer [[$box getTechLayer] getName] -adjustment 1.0
        incr cleared
      }
    }
  }
  puts "route_held: $cleared clock wire areas kept clear on $::env(HELD_CLOCK_LAYERS)"
}
global_route
lassign [split $layers -] bottom_layer top_layer
detailed_route -output_drc $::env(HELD_DRC) -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_def $::env(HELD_ROUTED)
