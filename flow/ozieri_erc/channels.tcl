# CHANNEL USAGE
# Each cut crosses one channel; a net counts once a layer where its route guides cross the cut, against
# the layer's tracks across the channel.
set block   [ord::get_db_block]
set bank    [[ord::get_db] findMaster $bank_master]
set bank_w  [dbu_to_um [$bank getWidth]]
set bank_h  [dbu_to_um [$bank getHeight]]
set seq_w   [dbu_to_um [[[ord::get_db] findMaster $seq_master] getWidth]]
set column_x [expr {$seq_w + $partition_channel}]
set east_x  [expr {$column_x + $bank_w + $partition_channel}]
set north_y [expr {$bank_h + $partition_channel}]

set cuts [list \
  "central west"  x [expr {$column_x + $bank_w / 2}] $bank_h $north_y {M2 M4 M6} \
  "central east"  x [expr {$east_x + $bank_w / 2}] $bank_h $north_y {M2 M4 M6} \
  "column north"  y [expr {$north_y + $bank_h / 2}] [expr {$column_x + $bank_w}] $east_x {M3 M5 M7} \
  "column south"  y [expr {$bank_h / 2}] [expr {$column_x + $bank_w}] $east_x {M3 M5 M7} \
  "west north"    y [expr {$north_y + $bank_h / 2}] $seq_w $column_x {M3 M5 M7} \
  "west south"    y [expr {$bank_h / 2}] $seq_w $column_x {M3 M5 M7}]

set guides [open $guide_file]
set crossings {}
set net ""
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  lassign [lmap value [list $x0 $y0 $x1 $y1] {dbu_to_um $value}] x0 y0 x1 y1
  foreach {name axis at low high layers} $cuts {
    if {$layer ni $layers} {
      continue
    }
    if {$axis eq "x" && $x0 < $at && $x1 > $at && $y0 < $high && $y1 > $low} {
      dict set crossings $name $layer $net 1
    } elseif {$axis eq "y" && $y0 < $at && $y1 > $at && $x0 < $high && $x1 > $low} {
      dict set crossings $name $layer $net 1
    }
  }
}
close $guides

set out [open $channel_report w]
puts $out [format "%-14s %-6s %6s %6s %6s %8s" channel layer nets tracks usage planned]
foreach {name axis at low high layers} $cuts {
  foreach layer $layers {
    set nets [expr {[dict exists $crossings $name $layer] ? [dict size [dict get $crossings $name $layer]] : 0}]
    set tracks [expr {int(($high - $low) / [layer_pitch $layer])}]
    puts $out [format "%-14s %-6s %6d %6d %5.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }

  # The plan budgets the long wires of each half of the central channel on M4 and M6 together.
  if {[dict exists $channel_budget $name]} {
    set both {}
    set tracks 0
    foreach layer {M4 M6} {
      if {[dict exists $crossings $name $layer]} {
        set both [dict merge $both [dict get $crossings $name $layer]]
      }
      incr tracks [expr {int(($high - $low) / [layer_pitch $layer])}]
    }
    set planned [dict get $channel_budget $name]
    puts $out [format "%-14s %-6s %6d %6d %5.0f%% %8d" $name M4+M6 [dict size $both] $tracks \
      [expr {100.0 * [dict size $both] / $tracks}] $planned]
  }
}
close $out
set in [open $channel_report]
puts [read $in]
close $in
