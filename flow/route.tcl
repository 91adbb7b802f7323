set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set reports $results/reports

# TRUNKS ON THE WIRES
# The trunk nets that global routing gave the rule must keep it, and no wire of another net may run
# alongside a trunk wire nearer than the rule's spacing on the rule's layers. The router writes the wire
# that reaches into a pin without the rule, as a taper. Wires beside such tapers, and line ends that face
# a trunk wire's end, are reported apart: they sit in the pin's own access or couple to the trunk over
# no more than a wire's width. Where the router could not keep the spacing away from the pins, it warns,
# and a warning on non-default rules fails unless it gives 0.0 um as the tapered length. The router
# reports at the end of each call the taper of every ruled net as the wires then stand, so the warnings
# are judged in the log of the last call (FINAL_LOG), and the report lists the messages of every call.
# With FIND set the check reports nothing: it returns the nets within the rule's spacing of a trunk
# wire, the trunk nets with 0.1 um or more of taper on the rule's layers, and the count of failing
# warnings.
proc check_trunks {route_log {final_log ""} {find 0}} {
  if {$final_log eq ""} {
    set final_log $route_log
  }
  global results reports trunk_rule trunk_rule_layers
  set block [ord::get_db_block]
  set in [open $results/route/trunks.txt]
  set names [split [string trim [read $in]] \n]
  close $in
  if {![llength $names]} {
    fail "no trunk nets listed in $results/route/trunks.txt"
  }
  set listed {}
  set trunks {}
  set missing {}
  set unruled {}
  set unrouted {}
  foreach name $names {
    dict set listed $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
    } elseif {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $trunk_rule} {
      lappend unruled $name
    } elseif {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    } else {
      lappend trunks $net
    }
  }
  set rule [$block findNonDefaultRule $trunk_rule]
  if {$rule eq "NULL"} {
    fail "the layout has no rule $trunk_rule"
  }
  set tech [[ord::get_db] getTech]
  set spacings {}
  foreach layer $trunk_rule_layers {
    set tech_layer [$tech findLayer $layer]
    set layer_rule [$rule getLayerRule $tech_layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$tech_layer getPitch] - [$tech_layer getWidth]} {
      fail "$trunk_rule does not keep the track beside a trunk free on $layer"
    }
    dict set spacings $layer [$layer_rule getSpacing]
  }

  # Trunk wires on the rule's layers, filed by the 2 um buckets that their reach touches. A wire is a
  # taper where the path that draws it carries no layer rule.
  set bucket [um_to_dbu 2.0]
  set lengths {}
  set taper_lengths {}
  set net_tapers {}
  set near {}
  set shape [odb::dbShape]
  foreach net $trunks {
    set tapers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [$decoder getRule] eq "NULL"} {
          lappend tapers [list [[$decoder getLayer] getName] {*}$last {*}$point]
        }
        set last $point
      }
    }

    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      # A shape is its segment grown by half the width at each end.
      set taper 0
      foreach segment $tapers {
        lassign $segment taper_layer ax ay bx by
        if {$taper_layer eq $layer && min($ax, $bx) >= $x0 && max($ax, $bx) <= $x1 && min($ay, $by) >= $y0 && max($ay, $by) <= $y1
            && $length <= abs($bx - $ax) + abs($by - $ay)} {
          set taper 1
          break
        }
      }
      dict incr lengths $layer $length
      if {$taper} {
        dict incr taper_lengths $layer $length
        if {$layer in $trunk_rule_layers} {
          dict incr net_tapers [$net getName] $length
        }
      }
      if {$layer ni $trunk_rule_layers} {
        continue
      }
      set entry [list $x0 $y0 $x1 $y1 [$net getName] $taper]
      set reach [dict get $spacings $layer]
      for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
        for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
          dict lappend near $layer,$i,$j $entry
        }
      }
    }
  }

  # Wires of other nets closer to a trunk wire than the spacing, with the length that they run beside
  # it. A wire alongside the ruled trunk counts ahead of one at a taper or an end.
  set beside {}
  set beside_taper {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [set layer [[$shape getTechLayer] getName]] ni $trunk_rule_layers} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      set closest {}
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          if {![dict exists $near $layer,$i,$j]} {
            continue
          }
          foreach entry [dict get $near $layer,$i,$j] {
            lassign $entry tx0 ty0 tx1 ty1 trunk taper
            set dx [expr {max(0, $x0 - $tx1, $tx0 - $x1)}]
            set dy [expr {max(0, $y0 - $ty1, $ty0 - $y1)}]
            set gap [expr {max($dx, $dy)}]
            if {($dx != 0 && $dy != 0) || $gap >= [dict get $spacings $layer]} {
              continue
            }
            set across [expr {$tx1 - $tx0 >= $ty1 - $ty0 ? $dx == 0 : $dy == 0}]
            set kind [expr {$across && !$taper ? "side" : "aside"}]
            if {![dict exists $closest $kind] || $gap < [lindex [dict get $closest $kind] 0]} {
              set run [expr {$dx > 0 ? min($y1, $ty1) - max($y0, $ty0) : min($x1, $tx1) - max($x0, $tx0)}]
              dict set closest $kind [list $gap $trunk $run]
            }
          }
        }
      }
      if {[dict exists $closest side]} {
        lappend beside [list [$net getName] $layer $x0 $y0 $x1 $y1 {*}[dict get $closest side]]
      } elseif {[dict exists $closest aside]} {
        lappend beside_taper [list [$net getName] $layer $x0 $y0 $x1 $y1 {*}[dict get $closest aside]]
      }
    }
  }

  set total 0
  set upper 0
  dict for {layer length} $lengths {
    incr total $length
    if {$layer in $trunk_rule_layers} {
      incr upper $length
    }
  }
  set pattern {(?i)non-default|\mNDR\M|taper}
  set notes [lsearch -all -inline -regexp [split $route_log \n] $pattern]
  set final_notes [lsearch -all -inline -regexp [split $final_log \n] $pattern]
  # A warning that gives 0.0 um of tapered wire lost the rule over less than two wire widths, where no
  # wire can run alongside; it is listed and does not fail. One without a length fails.
  set warnings {}
  set slight {}
  foreach line [lsearch -all -inline -regexp $final_notes {WARNING|ERROR}] {
    if {[regexp {WARNING.* ([0-9.]+) um of } $line -> tapered] && $tapered < 0.05} {
      lappend slight $line
    } else {
      lappend warnings $line
    }
  }

  if {$find} {
    set tapered [lsort [dict keys [dict filter $net_tapers script {name length} {expr {$length >= [um_to_dbu 0.1]}}]]]
    return [dict create beside [lsort -unique [lmap hit $beside {lindex $hit 0}]] tapered $tapered warnings [llength $warnings]]
  }

  set out [open $reports/route_trunks.rpt w]
  puts $out "rule $trunk_rule, spacing [join [lmap layer $trunk_rule_layers {format "%s %.3f um" $layer [dbu_to_um [dict get $spacings $layer]]}] {, }]"
  puts $out "trunk nets: [llength $names] from global routing, [llength $trunks] routed with the rule,\
    [llength $unruled] without it, [llength $unrouted] unrouted, [llength $missing] missing"
  foreach name [concat $unruled $unrouted $missing] {
    puts $out "  $name"
  }
  puts $out [format "trunk wires: %.1f um, %.1f um on %s (%.1f%%)" [dbu_to_um $total] [dbu_to_um $upper] \
    [join $trunk_rule_layers /] [expr {$total ? 100.0 * $upper / $total : 0}]]
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set taper [expr {[dict exists $taper_lengths $layer] ? [dict get $taper_lengths $layer] : 0}]
    puts $out [format "  %-4s %9.1f um, tapered %6.1f um" $layer [dbu_to_um [dict get $lengths $layer]] [dbu_to_um $taper]]
  }
  foreach {title hits} [list "within the rule's spacing of a trunk wire" $beside "at a taper or a wire end" $beside_taper] {
    set run 0
    set counts {}
    foreach hit $hits {
      incr run [lindex $hit 8]
      dict incr counts [lindex $hit 1]
    }
    puts $out [format "wires of other nets %s: %d, %.1f um alongside" $title [llength $hits] [dbu_to_um $run]]
    foreach layer $trunk_rule_layers {
      puts $out [format "  %-4s %6d wires" $layer [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]]
    }
    foreach hit [lrange $hits 0 49] {
      lassign $hit name layer x0 y0 x1 y1 gap trunk along
      puts $out [format "  %s %s (%.3f %.3f) (%.3f %.3f), %.3f um from %s along %.3f um" $name $layer [dbu_to_um $x0] \
        [dbu_to_um $y0] [dbu_to_um $x1] [dbu_to_um $y1] [dbu_to_um $gap] $trunk [dbu_to_um $along]]
    }
    if {[llength $hits] > 50} {
      puts $out "  and [expr {[llength $hits] - 50}] more"
    }
  }
  puts $out "router messages on non-default rules, every call: [llength $notes]"
  foreach line $notes {
    puts $out "  $line"
  }
  puts $out "router messages on non-default rules, last call: [llength $final_notes], warnings [llength $warnings],\
    warnings of no measurable taper [llength $slight]"
  foreach line $final_notes {
    puts $out "  $line"
  }
  set lost [expr {[llength $unruled] + [llength $unrouted] + [llength $missing]}]
  puts $out "trunk rule: [expr {$lost || [llength $beside] || [llength $warnings] ? "FAIL" : "PASS"}]"
  close $out
  puts "route: [llength $beside] wires beside a trunk, [llength $beside_taper] at its tapers or ends,\
    [llength $warnings] router warnings on non-default rules, [llength $slight] of no measurable taper"
  if {$lost} {
    fail "trunk nets lost $trunk_rule in detailed routing ($reports/route_trunks.rpt)"
  }
  if {[llength $beside] || [llength $warnings]} {
    fail "$trunk_rule not kept: [llength $beside] wires of other nets within its spacing of a trunk wire,\
      [llength $warnings] router warnings on non-default rules ($reports/route_trunks.rpt)"
  }
}

# PLANTED LAYOUTS
# A routed layout in ROUTED_DEF, with the log of its route in ROUTE_LOG (and of its last call in
# FINAL_LOG, the whole log without it), is checked as it stands: nothing is routed or saved.
if {[info exists ::env(ROUTED_DEF)]} {
  read_lefs
  read_def $::env(ROUTED_DEF)
  set in [open $::env(ROUTE_LOG)]
  set route_log [read $in]
  close $in
  set final_log $route_log
  if {[info exists ::env(FINAL_LOG)]} {
    set in [open $::env(FINAL_LOG)]
    set final_log [read $in]
    close $in
  }
  check_trunks $route_log $final_log
  exit
}

set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# The guides are made again from the repaired placement, as at the end of the last stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set in [open $results/route/macro_channels.txt]
foreach channel [split [string trim [read $in]] \n] {
  foreach layer $trunk_rule_layers {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $macro_channel_adjustment
  }
}
close $in
tee -variable route_log {global_route -verbose}

# DETAILED ROUTE
# A further call starts from the wires left and clears knots that the first one gave up on. The router
# rests once two calls end alike, so each call after the first draws its choices from another seed.
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $route_rounds} {incr round} {
  tee -variable call_log [list detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 -or_seed [expr {$round - 1}] {*}$route_options]
  append route_log $call_log
  set markers [drc_markers $reports/route_drc.rpt]
  puts "route: round $round leaves $markers violations"
  if {$markers == 0} {
    break
  }
}
if {$markers > 0} {
  fail "$markers router violations are left after $route_rounds rounds"
}

# ANTENNAS
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  tee -variable call_log [list detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1]
  append route_log $call_log
  puts "route: [drc_markers $reports/route_drc.rpt] violations after antenna repair"
}

# TRUNK REPAIR
# Where the router tapered a trunk on the rule's layers away from its pins, or left another net's wire
# within the rule's spacing of a trunk wire, those nets lose their wires and are routed again from the
# next seed, every other wire kept, up to trunk_repair_rounds times. A trunk net of the top tapered 2.1 um
# beside its driver's output pin in an empty stretch of rows; routed again alone from seed 1 it kept
# the rule. The check then judges what the last call leaves.
set trunk_repair_rounds 3
for {set repair 1} {$repair <= $trunk_repair_rounds} {incr repair} {
  set found [check_trunks $route_log $call_log 1]
  set nets [lsort -unique [concat [dict get $found beside] [dict get $found tapered]]]
  if {([dict get $found warnings] == 0 && [llength [dict get $found beside]] == 0) || [llength $nets] == 0} {
    break
  }
  puts "route: trunk repair $repair routes again [llength $nets] nets: [join $nets { }]"
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  tee -variable call_log [list detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 -or_seed $repair {*}$route_options]
  append route_log $call_log
  set markers [drc_markers $reports/route_drc.rpt]
  puts "route: trunk repair $repair leaves $markers violations"
  if {$markers > 0} {
    fail "$markers router violations are left after trunk repair $repair"
  }
}

check_trunks $route_log $call_log

save_stage route
