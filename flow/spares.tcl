# Spare cells for metal-only fixes, placed after global placement in groups spread over the standard-cell
# area. Every input of a group is tied low by one tie cell of its own, outputs stay open, and the gates and
# tie nets are kept from optimization. The flops stay free of dont_touch, so that the tree builder takes
# them as sinks of the nearest register's clock. A spare flop has only its D tied: it stands on a scan
# chain of its clock, so that a fix that gives it a D has a register that scan already reaches.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [um_to_dbu 1.0]

# SAMPLES OF THE STANDARD-CELL AREA
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $inst
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# PIN CHANNELS
# The strip in front of each macro edge with signal pins, over the pins' span and as deep as the gap to
# the macro that faces it, at most spare_pin_depth. Its rows belong to the macro's paths and their hold
# buffers, so groups keep out of it wherever the spread allows.
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set spans {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$term getBBox]
    set side [lindex [lsort -integer -stride 2 -index 1 [list \
      left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
      bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}]]] 0]
    lassign [expr {$side in {left right} ? [list [$pin yMin] [$pin yMax]] : [list [$pin xMin] [$pin xMax]]}] low high
    if {[dict exists $spans $side]} {
      lassign [dict get $spans $side] first last
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    dict set spans $side [list $low $high]
  }
  dict for {side span} $spans {
    lassign $span low high
    set depth [um_to_dbu $spare_pin_depth]
    foreach other $macros {
      set facing [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      switch $side {
        left   {set gap [expr {[$box xMin] - [$facing xMax]}]; set along [expr {[$facing yMin] < $high && [$facing yMax] > $low}]}
        right  {set gap [expr {[$facing xMin] - [$box xMax]}]; set along [expr {[$facing yMin] < $high && [$facing yMax] > $low}]}
        bottom {set gap [expr {[$box yMin] - [$facing yMax]}]; set along [expr {[$facing xMin] < $high && [$facing xMax] > $low}]}
        top    {set gap [expr {[$facing yMin] - [$box yMax]}]; set along [expr {[$facing xMin] < $high && [$facing xMax] > $low}]}
      }
      if {$along && $gap >= 0 && $gap < $depth} {
        set depth $gap
      }
    }
    switch $side {
      left   {lappend channels [list [expr {[$box xMin] - $depth}] $low [$box xMin] $high $side]}
      right  {lappend channels [list [$box xMax] $low [expr {[$box xMax] + $depth}] $high $side]}
      bottom {lappend channels [list $low [expr {[$box yMin] - $depth}] $high [$box yMin] $side]}
      top    {lappend channels [list $low [$box yMax] $high [expr {[$box yMax] + $depth}] $side]}
    }
  }
}

proc channel_at {channels x y} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  return ""
}
set step [um_to_dbu $spare_sample_step]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {([$box yMin] / [$box dy]) % 4} {
    continue
  }
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}
if {[llength $samples] < $spare_groups} {
  fail "only [llength $samples] samples of the standard-cell area for $spare_groups spare groups"
}

# GROUP CENTRES
# Farthest-point seeds, then Lloyd's iterations, so that each group serves an equal share of the area.
proc nearest_centre {centres x y} {
  set best -1
  set best_d 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$best < 0 || $d < $best_d} {
      set best $index
      set best_d $d
    }
    incr index
  }
  return [list $best $best_d]
}

set sum_x 0
set sum_y 0
foreach sample $samples {
  set sum_x [expr {$sum_x + [lindex $sample 0]}]
  set sum_y [expr {$sum_y + [lindex $sample 1]}]
}
set centres [list [lindex [lsort -real -index 1 [lmap sample $samples {
  list $sample [expr {hypot([lindex $sample 0] - $sum_x / [llength $samples], [lindex $sample 1] - $sum_y / [llength $samples])}]
}]] 0 0]]
while {[llength $centres] < $spare_groups} {
  set far {}
  set far_d -1
  foreach sample $samples {
    set d [lindex [nearest_centre $centres {*}$sample] 1]
    if {$d > $far_d} {
      set far $sample
      set far_d $d
    }
  }
  lappend centres $far
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $spare_groups {0 0 0}]
  foreach sample $samples {
    set index [lindex [nearest_centre $centres {*}$sample] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + [lindex $sample 0]}] [expr {$sy + [lindex $sample 1]}] [incr count]]
  }
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
  }]
}
# Each centre moves onto the nearest sample outside the pin channels, so that its group starts on a free
# row, unless a sample that the centre serves would then lie farther than the reach less the group's
# length. The bank's channels are its only rows above the south band, so their upper halves keep a group.
set group_length [[$db findMaster $spare_tie_master] getWidth]
foreach {kind master count} $spare_mix {
  incr group_length [expr {$count * [[$db findMaster $master] getWidth]}]
}
set served [lrepeat $spare_groups {}]
foreach sample $samples {
  set index [lindex [nearest_centre $centres {*}$sample] 0]
  lset served $index [concat [lindex $served $index] [list $sample]]
}
set centres [lmap centre $centres cell $served {
  set ranked [lsort -real -index 0 [lmap sample $samples {
    list [expr {hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1])}] $sample
  }]]
  set best [lindex $ranked 0 1]
  foreach entry $ranked {
    lassign [lindex $entry 1] x y
    if {[channel_at $channels $x $y] ne ""} {
      continue
    }
    set farthest 0.0
    foreach sample $cell {
      set farthest [expr {max($farthest, hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y))}]
    }
    if {$farthest + $group_length <= $spare_reach * $dbu} {
      set best [lindex $entry 1]
    }
    break
  }
  set best
}]

# CLOCKS OF EACH GROUP
# Registers whose clock pin is on a clock port's own net give the groups their clocks. A group's flops
# take in turn the clocks of the registers within its reach, nearest first, so that a group beside
# logic of two clocks holds a flop of each.
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [llength [$net getBTerms]]} {
      set box [$inst getBBox]
      lappend clocked [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
}
if {![llength $clocked]} {
  fail "no register on a clock port's net for the spare flops"
}

# CELLS
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set spare_flops {}
set counts [dict create]
set created 0
set group 0
foreach centre $centres {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] tie_spare_$group]
  set low [odb::dbNet_create $block spare_low_$group]
  foreach term [$tie getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      $term connect $low
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set clock_nets {}
  foreach register [lsort -real -index 0 [lmap register $clocked {
    list [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}] [lindex $register 2]
  }]] {
    lassign $register distance net
    if {![llength $clock_nets] || ($distance <= $spare_reach * $dbu && $net ni $clock_nets)} {
      lappend clock_nets $net
    }
  }
  # A group left in a channel beside a macro's pin column is folded into rows of half the channel's free
  # width, centred, so that the rows next to the pins stay free.
  set channel [channel_at $channels $x $y]
  set row_length [expr {$group_length + 1}]
  set start $x
  if {[lindex $channel 4] in {left right}} {
    lassign $channel x0 - x1
    set row_length [expr {($x1 - $x0 - 2 * $halo) / 2}]
    set start [expr {($x0 + $x1 - $row_length) / 2}]
    $tie setLocation $start $y
  }
  set row_y $y

  set flops 0
  set offset [[$tie getMaster] getWidth]
  foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set cell [odb::dbInst_create $block [$db findMaster $master] spare_${kind}_$index]
      foreach term [$cell getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $term connect [lindex $clock_nets [expr {$flops % [llength $clock_nets]}]]
          incr flops
        } elseif {[$mterm getSigType] eq "SIGNAL" && ($kind ne "sdff" || [$mterm getName] eq "D")} {
          $term connect $low
        }
      }
      if {$offset > 0 && $offset + [[$cell getMaster] getWidth] > $row_length} {
        set offset 0
        incr row_y $row_height
      }
      $cell setLocation [expr {$start + $offset}] $row_y
      $cell setPlacementStatus PLACED
      if {![[$cell getMaster] isSequential]} {
        $cell setDoNotTouch 1
      }
      set offset [expr {$offset + [[$cell getMaster] getWidth]}]
      if {$kind eq "sdff"} {
        lappend spare_flops $cell
      }
      incr created
    }
  }
  $low setDoNotTouch 1
  puts [format "spare group %2d at %8.2f %8.2f um%s on %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$channel ne "" ? ", in a pin channel" : ""}] [join [lmap net [lrange $clock_nets 0 [expr {$flops - 1}]] {$net getName}] ", "]]
  incr group
}
# SPARE FLOPS ON THE CHAINS
# Each spare flop goes into the chain of its clock just ahead of the nearest member: it takes that
# member's scan input and SE, and hands its QN on to the member's SI. A chain's last member stays last,
# so no chain comes to end on a spare or to change the stage that drives its scan-out port.
set traced [trace_chains $results/scan/chains.txt]
set chain_of {}
set index 0
foreach chain $traced {
  set clock_net [port_net [get_full_name [lindex [get_property [get_clocks [lindex $chain 1]] sources] 0]]]
  foreach inst [lindex $chain 4] {
    dict set chain_of $inst [list $index $clock_net]
  }
  incr index
}
foreach spare $spare_flops {
  set clock_net [[$spare findITerm CLK] getNet]
  lassign [$spare getLocation] x y
  set best ""
  set best_d 0
  dict for {inst entry} $chain_of {
    if {[lindex $entry 1] ne $clock_net} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $inst
      set best_d $d
    }
  }
  if {$best eq ""} {
    fail "no scan chain of [$clock_net getName] for [$spare getName]"
  }
  set chain_index [lindex [dict get $chain_of $best] 0]
  set chain [lindex $traced $chain_index]
  set members [lindex $chain 4]
  set position [lsearch -exact $members $best]
  set si [$best findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$spare findITerm SI] connect $previous
  [$spare findITerm SE] connect [[$best findITerm SE] getNet]
  set qn [odb::dbNet_create $block [$spare getName]_scan]
  [$spare findITerm QN] connect $qn
  $si connect $qn
  lset chain 4 [linsert $members $position $spare]
  lset traced $chain_index $chain
  dict set chain_of $spare [list $chain_index $clock_net]
  puts [format "spare flop %s joins chain %s ahead of %s, %.1f um away" [$spare getName] [lindex $chain 0] \
    [$best getName] [dbu_to_um $best_d]]
}
file mkdir $results/place
write_chains $traced $results/place/chains.txt

global_connect
puts "spare cells: $created in $group groups, [llength $samples] samples of the standard-cell area, [llength $channels] pin channels"
