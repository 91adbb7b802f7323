# PATCH
# The patch lists the cells to copy, the pins to rewire and the new registers, with each net given as
# db:NAME (a net of the routed database), new:NAME or const0 and const1.
proc read_patch {path} {
  set in [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $in] \n] {}]
  close $in
  return $lines
}

proc patch_net {reference} {
  global block eco_nets
  if {[string match db:* $reference]} {
    set name [string range $reference 3 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the patch names net $name, which the database lacks"
      }
      set net [$bterm getNet]
    }
    return $net
  }
  if {![string match new:* $reference]} {
    fail "the patch gives no net as $reference"
  }
  set name [string range $reference 4 end]
  if {![dict exists $eco_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      fail "net $name of the patch is in the database already"
    }
    dict set eco_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $eco_nets $name]
}

# Every constant pin gets a tie cell of its own, as placement gives them.
proc tie_net {value} {
  global block eco_ties
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set index [llength $eco_ties]
  set tie [odb::dbInst_create $block $master eco_tie_$index]
  set net [odb::dbNet_create $block eco_tie_net_$index]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend eco_ties $tie
  return $net
}

proc connect_pin {inst pin reference} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {[regexp {^const([01])$} $reference -> value]} {
    $term connect [tie_net $value]
  } else {
    $term connect [patch_net $reference]
  }
}

# The database keeps the brackets of an escaped Verilog name escaped, as in u_regs.cfg_epoch\[0\]; a bus bit
# of a port keeps them plain.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  return $inst
}

# A register that the patch adds is made as the scan flop of its drive and threshold, under its own name.
proc scan_master {name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  fail "register cell $name has no scan twin"
}

# Returns the new cells, the new registers with their clock pins, and the nets that lost a load.
proc apply_patch {lines} {
  global block eco_nets eco_ties
  set eco_nets {}
  set eco_ties {}
  set db [ord::get_db]
  set cells {}
  set registers {}
  set released {}
  foreach line $lines {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      register {
        lassign $fields - name master
        set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [escaped $name]]
        if {$inst eq "NULL"} {
          fail "register $name could not be made"
        }
        lappend cells $inst
        lappend registers $inst
      }
      cell {
        lassign $fields - name master
        if {[$block findInst $name] ne "NULL"} {
          fail "cell $name of the patch is in the database already"
        }
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
          fail "no cell $master"
        }
        lappend cells [odb::dbInst_create $block $master_object $name]
      }
      pin {
        lassign $fields - name pin reference
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
          fail "the patch connects $name, which the database lacks"
        }
        connect_pin $inst $pin $reference
      }
      clock {
      }
      rewire {
        lassign $fields - name pin reference
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
          fail "the patch rewires $name, which the database lacks"
        }
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} {
          lappend released $old
        }
        connect_pin $inst $pin $reference
      }
      port {
        lassign $fields - name reference
        set bterm [$block findBTerm $name]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect [patch_net $reference]
        if {$old ne "NULL"} {
          lappend released $old
        }
      }
      default {
        fail "patch line not understood: $line"
      }
    }
  }
  return [list [concat $cells $eco_ties] $registers $released]
}

# DEAD LOGIC
# Cells whose every output has lost its last load go, and so on back along their inputs. Registers,
# clock gates and blocks stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_dead_logic {nets} {
  global block
  set removed {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}] || [has_loads $net]} {
      continue
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      }
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set alive 0
      set inputs {}
      foreach term [$inst getITerms] {
        set other [$term getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$term isOutputSignal] && [has_loads $other]} {
          set alive 1
        } elseif {[$term isInputSignal]} {
          lappend inputs $other
        }
      }
      if {$alive} {
        continue
      }
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
          odb::dbNet_destroy $output
        }
      }
      lappend queue {*}$inputs
    }
  }
  return $removed
}

# PLACEMENT
# A new cell stands at the middle of the pins that it joins; a net of many loads counts by its driver alone.
# A register stands by the logic of its inputs, since its outputs may cross the die. Three rounds let chains
# of new cells settle between the logic at their two ends.
proc place_beside {cells} {
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      set register [[$inst getMaster] isSequential]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ($register && [$term isOutputSignal])} {
          continue
        }
        set others [lsearch -all -inline -not -exact [$net getITerms] $term]
        if {[llength $others] > 16} {
          set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
        }
        foreach other $others {
          if {[[$other getInst] getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other getAvgXY] found x y
          if {$found} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {!$count} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
      set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      fail "[$inst getName] joins no placed cell"
    }
  }
}

# Only the given cells move: the others are locked around legalization.
proc legalize_only {cells} {
  global block
  set movable {}
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register joins the leaf net of the nearest register that is clocked straight from the same
# clock port, with no clock gate between, so the tree keeps its buffers.
proc free_leaf_near {inst clock_port} {
  global block
  set root [[$block findBTerm $clock_port] getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    set other [find_inst [get_full_name [get_cells -of_objects $pin]]]
    if {$other eq "NULL" || $other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set net [[$other findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [clock_root $net] ne $root || $net eq $root} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free clock leaf of $clock_port for [$inst getName]"
  }
  return $best
}

proc read_chains {path} {
  set in [open $path]
  set chains {}
  foreach line [split [read $in] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> bit clock scan_in scan_out count]} {
      lappend chains [dict create bit $bit clock $clock scan_in $scan_in scan_out $scan_out members {}]
    } elseif {[regexp {^  (\S+)$} $line -> member]} {
      set chain [lindex $chains end]
      dict lappend chain members $member
      lset chains end $chain
    }
  }
  close $in
  return $chains
}

proc write_chains {path chains} {
  file mkdir [file dirname $path]
  set out [open $path w]
  foreach chain $chains {
    puts $out "chain [dict get $chain bit] [dict get $chain clock] [dict get $chain scan_in] [dict get $chain scan_out] [llength [dict get $chain members]]"
    foreach member [dict get $chain members] {
      puts $out "  $member"
    }
  }
  close $out
}

# The new registers go into the chain of the nearest scan flop of their clock, right after it: they take
# its scan output and hand theirs on to what it fed.
proc splice_scan {registers clock chains} {
  global block
  set members {}
  foreach chain $chains {
    if {[dict get $chain clock] eq $clock} {
      foreach member [dict get $chain members] {
        dict set members $member [dict get $chain bit]
      }
    }
  }
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set best ""
  dict for {member bit} $members {
    set inst [find_inst $member]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_member $member
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no scan chain of $clock to join"
  }

  # The loads that the chosen flop's scan output feeds: the next member's SI, or the scan port's buffer.
  set previous [[$best findITerm QN] getNet]
  set bit [dict get $members $best_member]
  set index [lsearch -index 0 -exact [lmap chain $chains {list [dict get $chain bit]}] $bit]
  set chain [lindex $chains $index]
  set order [dict get $chain members]
  set position [lsearch -exact $order $best_member]
  if {$position < [llength $order] - 1} {
    set onward [list [[find_inst [lindex $order [expr {$position + 1}]]] findITerm SI]]
  } else {
    set port_net [[$block findBTerm [dict get $chain scan_out]] getNet]
    set onward {}
    foreach term [$previous getITerms] {
      if {[$term isInputSignal] && [[$term getInst] findITerm Y] ne "NULL"
          && [[[$term getInst] findITerm Y] getNet] eq $port_net} {
        lappend onward $term
      }
    }
    if {[$previous getBTerms] ne ""} {
      fail "chain [dict get $chain bit] ends at its port without a buffer"
    }
  }
  if {![llength $onward]} {
    fail "no onward scan load after $best_member"
  }
  set enable [[$best findITerm SE] getNet]
  set added {}
  foreach inst [lsort -command compare_names $registers] {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend added [string map {\\ {}} [$inst getName]]
  }
  foreach term $onward {
    $term disconnect
    $term connect $previous
  }
  dict set chain members [linsert $order [expr {$position + 1}] {*}$added]
  lset chains $index $chain
  puts "eco: [llength $added] registers join chain $bit after $best_member"
  return $chains
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# REPAIR
# Repair may change only the nets that the ECO touched and the cells that drive them: everything else is
# held by dont_touch for the call, since repair judges the whole die by its own estimates.
proc hold_all_but {nets} {
  global block
  set free {}
  foreach net $nets {
    dict set free net:[$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set free inst:[[$term getInst] getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free inst:[$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free net:[$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# ROUTING
proc net_pins {net} {
  lsort [concat [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Nets that gained, lost or moved a pin lose their wires and are routed again.
proc touched_nets {before} {
  global block
  lassign $before cells nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 1] eq [$inst getLocation]} {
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
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

proc reroute {nets reports tag} {
  global signal_layers
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/${tag}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set markers [drc_markers $reports/${tag}_drc.rpt]
  set antennas [check_antennas -report_file $reports/${tag}_antennas.rpt]
  puts "eco: $tag leaves $markers violations and $antennas antenna violations"
  return [expr {$markers + $antennas}]
}

# FIGURES
# Cells added, removed, resized and moved, and nets routed again, against the routed base.
proc report_figures {before path rerouted} {
  global block
  lassign $before cells nets
  set added 0
  set resized 0
  set moved 0
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master] || [string match FILLER* $master]} {
      continue
    }
    dict set seen $name 1
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    lassign [dict get $cells $name] x y old_master
    if {$old_master ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name place} $cells {
    if {![dict exists $seen $name] && ![string match DECAP* [lindex $place 2]] && ![string match FILLER* [lindex $place 2]]} {
      incr removed
    }
  }
  set out [open $path w]
  puts $out "cells_added    $added"
  puts $out "cells_removed  $removed"
  puts $out "cells_resized  $resized"
  puts $out "cells_moved    $moved"
  puts $out "nets_rerouted  $rerouted"
  close $out
  puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets routed again"
}
