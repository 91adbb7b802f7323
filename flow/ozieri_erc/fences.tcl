# FENCES
# The hub takes the whole column channel and the central channel from well west of the crossing to the
# backend region. A channel has no horizontal layer over the banks beside it, so the hub's own wiring
# overflowed where its cells were packed round the crossing, even with the cross-sections in budget.
# Edge logic keeps to its port: command, configuration and resets north-west, descriptors south-west,
# backend registers at the east end of the central channel. Each pair of beat buffers takes the column
# channel beside its banks' beat pins, and holds it alone, so that the merge stays at the crossing. The
# fences hold for global placement alone (release_fences).
set block    [ord::get_db_block]
set cross_x0 [expr {$column_x + $bank_w}]
set cross_x1 $east_x
set cross_y0 $bank_h
set cross_y1 $north_y
set seq_top  [expr {$seq_y + $seq_h + $partition_halo}]

set fence_boxes [dict create \
  hub [list \
    [list [expr {$cross_x0 - $hub_reach}] $cross_y0 [expr {$die_w - $backend_reach}] $cross_y1] \
    [list $cross_x0 0.0 $cross_x1 [expr {$cross_y0 - $beat_reach}]] \
    [list $cross_x0 [expr {$cross_y1 + $beat_reach}] $cross_x1 $die_h]] \
  beat_north [list [list $cross_x0 $cross_y1 $cross_x1 [expr {$cross_y1 + $beat_reach}]]] \
  beat_south [list [list $cross_x0 [expr {$cross_y0 - $beat_reach}] $cross_x1 $cross_y0]] \
  command [list [list 0.0 $seq_top $seq_w $die_h]] \
  descriptor [list [list 0.0 0.0 $seq_w [expr {$seq_y - $partition_halo}]]] \
  backend [list [list [expr {$die_w - $backend_reach}] $cross_y0 $die_w $cross_y1]]]

foreach {name prefixes} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType [dict get $fence_types $name]
  foreach box [dict get $fence_boxes $name] {
    lassign [lmap value $box {um_to_dbu [snap_down $value $site_w]}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![matches_any [$inst getName] [lmap prefix $prefixes {string cat $prefix *}]]} {
      continue
    }
    $region addInst $inst
    $group addInst $inst
    incr members
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set room 0.0
  foreach box [dict get $fence_boxes $name] {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
  puts [format "fence %-10s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" $name $members $area $room [expr {100.0 * $area / $room}]]
  if {!$members} {
    fail "fence $name holds no instance: the prefixes $prefixes match nothing"
  }
}
