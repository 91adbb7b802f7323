# OUTLINE
# Two bank columns east of the sequencer column, split by the central channel; all channels are one
# partition channel wide.
lassign [site_size] site_w row_h
set banks  [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_master"] {get_full_name $cell}]]
set seq    [get_full_name [get_cells -filter "ref_name == $seq_master"]]
set bank_w [dbu_to_um [[$db findMaster $bank_master] getWidth]]
set bank_h [dbu_to_um [[$db findMaster $bank_master] getHeight]]
set seq_w  [dbu_to_um [[$db findMaster $seq_master] getWidth]]
set seq_h  [dbu_to_um [[$db findMaster $seq_master] getHeight]]

set column_x [snap_up [expr {$seq_w + $partition_channel}] $site_w]
set die_w    [snap_up [expr {$column_x + 2 * $bank_w + $partition_channel}] $site_w]
set die_h    [expr {2 * $bank_h + $partition_channel}]
puts [format "floorplan: die %.3f x %.3f um" $die_w $die_h]
if {$seq_h > $die_h} {
  fail [format "the sequencer (%.1f um) is taller than the two banks with their channel (%.1f um)" $seq_h $die_h]
}
initialize_floorplan -site $site_name -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h"
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Banks 0 to 3 go north-west, north-east, south-west and south-east, turned so that each bank's pin
# corner (south-east when unturned) points at the crossing of the central and column channels.
set east_x [expr {$column_x + $bank_w + $partition_channel}]
set north_y [expr {$bank_h + $partition_channel}]
# place_macro moves each partition by less than a track pitch so that its pins meet the top's tracks;
# the router finds no access to a pin off its track.
foreach name $banks place [list "$column_x $north_y R0" "$east_x $north_y MY" "$column_x 0 MX" "$east_x 0 R180"] {
  lassign $place x y orient
  place_macro -macro_name $name -location "$x $y" -orientation $orient
}

# The partitions' strap patterns have a VSS line half a channel below their edge, and the banks' meet at
# the central channel's middle. The sequencer, unturned, sits within a strap pitch of the die's middle at
# an offset that puts its pattern on the same lines of the M8 pattern.
set strap_reference [expr {$bank_h + $partition_channel / 2.0}]
set seq_y [expr {$die_h / 2.0 - $seq_h / 2.0}]
set seq_y [expr {$seq_y - fmod($seq_y - $partition_channel / 2.0 - $strap_reference + 100 * $strap_pitch, $strap_pitch)}]
set seq_y [expr {max(0.0, $seq_y)}]
place_macro -macro_name $seq -location "0 $seq_y" -orientation R0

# RESERVED M7 TRACKS
# Chip buses cross north to south over the bank columns, so a third of the die's M7 width is blocked
# there in equal bands, none over a channel.
set m7 [[$db getTech] findLayer M7]
set band_w [expr {$die_w * $reserved_m7 / (2 * $bands_per_column)}]
set bands {}
foreach left [list $column_x $east_x] {
  for {set band 0} {$band < $bands_per_column} {incr band} {
    set centre [expr {$left + ($band + 0.5) * $bank_w / $bands_per_column}]
    set x0 [snap_down [expr {$centre - $band_w / 2.0}] [layer_pitch M7]]
    set x1 [snap_up [expr {$centre + $band_w / 2.0}] [layer_pitch M7]]
    odb::dbObstruction_create $block $m7 [um_to_dbu $x0] 0 [um_to_dbu $x1] [um_to_dbu $die_h]
    lappend bands $x0 $x1
  }
}
puts "reserved M7 bands: $bands"

source $flow_dir/$level/fences.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo
place_channel_taps

# PINS
# Command and descriptor ports take the west edge beside the top's north-west and south-west regions,
# the backend port the east end of the central channel, AHB-Lite, the fabric clock and the resets the
# north edge above the north-west region, and scan the south edge below the south-west region and, for
# the banks' chains, at the column channel.
set counts {}
foreach {side patterns} $pin_sides {
  dict lappend counts $side {*}[lmap port [get_ports $patterns] {get_full_name $port}]
}
set west_cmd  [lmap port [get_ports cmd_*] {get_full_name $port}]
set west_desc [lmap port [get_ports desc_*] {get_full_name $port}]
set cmd_span  [pin_span [llength $west_cmd] $hor_layers $pin_spread]
set desc_span [pin_span [llength $west_desc] $hor_layers $pin_spread]
set_io_pin_constraint -pin_names $west_cmd -region left:[expr {$seq_y + $seq_h}]-[expr {min($die_h, $seq_y + $seq_h + $cmd_span)}]
set_io_pin_constraint -pin_names $west_desc -region left:[expr {max(0.0, $seq_y - $desc_span)}]-$seq_y

set east [dict get $counts right]
set east_span [pin_span [llength $east] $hor_layers $pin_spread]
set_io_pin_constraint -pin_names $east -region right:[expr {$die_h / 2.0 - $east_span / 2.0}]-[expr {$die_h / 2.0 + $east_span / 2.0}]

set north [dict get $counts top]
set_io_pin_constraint -pin_names $north -region top:0-[expr {$column_x - $pin_keepoff}]

# The ports that reach the banks (their chains, scan_en and test_mode) take the south mouth of the column
# channel, below the banks' scan pins, so that the 80 chain wires run up the column channel and not along
# the central one.
set bank_scan {}
foreach port [dict get $counts bottom] {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL" && [lsearch -exact [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}] $bank_master] >= 0} {
    lappend bank_scan $port
  }
}
set south {}
foreach port [dict get $counts bottom] {
  if {$port ni $bank_scan} {
    lappend south $port
  }
}
set_io_pin_constraint -pin_names $south -region bottom:0-[expr {$column_x - $pin_keepoff}]
set_io_pin_constraint -pin_names $bank_scan -region bottom:[expr {$column_x + $bank_w + $pin_keepoff}]-[expr {$east_x - $pin_keepoff}]

# The core clock enters at the north end of the column channel, 100 um from the banks' clock pins at the
# crossing. A bank's registers are clocked some 220 ps (slow) behind its pin, so the pins are clocked
# early, and from the north-west corner they were 60 ps late.
set_io_pin_constraint -pin_names core_clk -region top:[expr {$column_x + $bank_w + $pin_keepoff}]-[expr {$east_x - $pin_keepoff}]

# Pins keep clear of the straps on their own layer, M5 on the north and south edges and M6 on the west
# and east: pins beside a strap left the router's escapes shorted to it (62 violations).
set excludes {}
for {set x $m5_strap_offset} {$x < $die_w} {set x [expr {$x + $m5_strap_pitch / 2.0}]} {
  set x0 [expr {max(0.0, $x - $m5_strap_width / 2.0 - $m5_pin_clearance)}]
  set x1 [expr {min($die_w, $x + $m5_strap_width / 2.0 + $m5_pin_clearance)}]
  lappend excludes -exclude top:$x0-$x1 -exclude bottom:$x0-$x1
}
for {set y [lindex [strap_offset $strap_reference] 0]} {$y < $die_h} {set y [expr {$y + $strap_pitch / 2.0}]} {
  set y0 [expr {max(0.0, $y - $m6_strap_width / 2.0 - $m6_pin_clearance)}]
  set y1 [expr {min($die_h, $y + $m6_strap_width / 2.0 + $m6_pin_clearance)}]
  lappend excludes -exclude left:$y0-$y1 -exclude right:$y0-$y1
}
place_pins -hor_layers $hor_layers -ver_layers $ver_layers -min_distance 2 -min_distance_in_tracks {*}$excludes

# CLOCK PINS
# Each clock pin is fixed where it was placed and the other pins are placed again 1 um clear of it, so
# that no other net's wire runs beside the trunk's tapered piece at the pin. An address pin two tracks
# from fabric_clk left its wire 0.024 um from the trunk.
set clock_pin_clearance 1.0
set clock_excludes {}
foreach port {core_clk fabric_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x0 [dbu_to_um [$box xMin]]
  set y0 [dbu_to_um [$box yMin]]
  set x1 [dbu_to_um [$box xMax]]
  set y1 [dbu_to_um [$box yMax]]
  place_pin -pin_name $port -layer [[$box getTechLayer] getName] -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  if {$y1 >= $die_h || $y0 <= 0.0} {
    set edge [expr {$y1 >= $die_h ? "top" : "bottom"}]
    lappend clock_excludes -exclude $edge:[expr {$x0 - $clock_pin_clearance}]-[expr {$x1 + $clock_pin_clearance}]
  } else {
    set edge [expr {$x0 <= 0.0 ? "left" : "right"}]
    lappend clock_excludes -exclude $edge:[expr {$y0 - $clock_pin_clearance}]-[expr {$y1 + $clock_pin_clearance}]
  }
}
place_pins -hor_layers $hor_layers -ver_layers $ver_layers -min_distance 2 -min_distance_in_tracks {*}$excludes {*}$clock_excludes

# No cell within 2 um of the die's edge beside each clock pin, so that the tree's root buffer sits
# inward and its trunk leaves the pin straight in, not along the edge. The router keeps wires half a
# spacing off the die's edge, which leaves no room for the trunk rule's spacing there: a root buffer
# placed in the outermost row took its trunk 0.48 um along the north edge on M4, and the router tapered it.
set clock_root_keepoff 2.0
set clock_root_reach 4.0
foreach port {core_clk fabric_clk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [um_to_dbu $clock_root_reach]
  set depth [um_to_dbu $clock_root_keepoff]
  set die [$block getDieArea]
  if {[$box yMax] >= [$die yMax]} {
    set rect [list [expr {$x - $reach}] [expr {[$die yMax] - $depth}] [expr {$x + $reach}] [$die yMax]]
  } elseif {[$box yMin] <= [$die yMin]} {
    set rect [list [expr {$x - $reach}] [$die yMin] [expr {$x + $reach}] [expr {[$die yMin] + $depth}]]
  } elseif {[$box xMin] <= [$die xMin]} {
    set rect [list [$die xMin] [expr {$y - $reach}] [expr {[$die xMin] + $depth}] [expr {$y + $reach}]]
  } else {
    set rect [list [expr {[$die xMax] - $depth}] [expr {$y - $reach}] [$die xMax] [expr {$y + $reach}]]
  }
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, [$die xMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  # The taps and end caps stay: the keep-off leaves out their sites, row by row.
  set pieces 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    if {$ry1 <= $y0 || $ry0 >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set free [list [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {![$inst isFixed] || [$ibox yMax] <= $ry0 || [$ibox yMin] >= $ry1 || [$ibox xMax] <= $x0 || [$ibox xMin] >= $x1} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span a b
        if {[$ibox xMax] <= $a || [$ibox xMin] >= $b} {
          lappend cut $span
          continue
        }
        if {[$ibox xMin] > $a} { lappend cut [list $a [$ibox xMin]] }
        if {[$ibox xMax] < $b} { lappend cut [list [$ibox xMax] $b] }
      }
      set free $cut
    }
    foreach span $free {
      odb::dbBlockage_create $block [lindex $span 0] $ry0 [lindex $span 1] $ry1
      incr pieces
    }
  }
  puts [format "clock root keep-off at %s: %.3f %.3f %.3f %.3f um, %d pieces" $port \
    [dbu_to_um $x0] [dbu_to_um $y0] [dbu_to_um $x1] [dbu_to_um $y1] $pieces]
}
