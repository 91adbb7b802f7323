# SPARES
# A role of the patch names a spare type; the free spare of that type with the least distance to the
# cells that the role joins is taken. Roles are taken in the order of the patch, so a role that only drives or loads other
# roles stands among those already placed.
proc role_anchor_points {role lines spares} {
  global block
  set points {}
  # A role with near lines stands by the drivers of the nets or the roles that they name.
  foreach line $lines {
    lassign $line kind name reference
    if {$kind eq "near" && $name eq $role} {
      if {[dict exists $spares $reference]} {
        lappend points [dict get $spares $reference]
      } else {
        foreach term [[patch_net $reference] getITerms] {
          if {[$term isOutputSignal]} {
            lappend points [$term getInst]
          }
        }
      }
    }
  }
  if {[llength $points]} {
    return $points
  }
  set inputs {}
  set outputs {}
  foreach line $lines {
    lassign $line kind name pin reference
    if {$kind eq "pin" && $name eq $role} {
      if {$pin eq "Y"} {
        lappend outputs $reference
      } else {
        lappend inputs $reference
      }
    }
  }
  foreach reference $inputs {
    if {[string match db:* $reference]} {
      foreach term [[patch_net $reference] getITerms] {
        if {[$term isOutputSignal]} {
          lappend points [$term getInst]
        }
      }
    }
  }
  foreach line $lines {
    lassign $line kind name pin reference
    if {$kind eq "rewire" && $reference in $outputs} {
      lappend points [find_inst $name]
    }
    if {$kind eq "pin" && $name ne $role && [dict exists $spares $name]
        && (($reference in $outputs && $pin ne "Y") || ($reference in $inputs && $pin eq "Y"))} {
      lappend points [dict get $spares $name]
    }
  }
  return $points
}

proc assign_spares {lines} {
  global block
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
      dict lappend free $kind $inst
    }
  }
  set spares {}
  foreach line $lines {
    lassign $line kind role type
    if {$kind ne "spare"} {
      continue
    }
    set points [role_anchor_points $role $lines $spares]
    if {![llength $points]} {
      fail "spare role $role joins no placed cell"
    }
    set centres [lmap inst $points {inst_centre $inst}]
    set best ""
    set best_distance 0
    foreach inst [lsort -command compare_names [expr {[dict exists $free $type] ? [dict get $free $type] : {}}]] {
      lassign [inst_centre $inst] spare_x spare_y
      set distance 0
      foreach centre $centres {
        lassign $centre x y
        incr distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "no free spare of type $type for role $role"
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set spares $role $best
    puts [format "fix: role %-20s %-16s %6.1f um to its %d cells" $role [$best getName] [dbu_to_um $best_distance] [llength $points]]
  }
  return $spares
}

# Spares and their tie nets are dont_touch, which also bars their pins from being connected. The used
# spares and the tie nets are freed for the patch and held again after it.
proc release_spares {spares} {
  set held {}
  dict for {role inst} $spares {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
  }
  return $held
}

# The patch's lines with each role replaced by its spare
proc spare_lines {lines spares} {
  set out {}
  foreach line $lines {
    lassign $line kind name pin reference
    switch $kind {
      spare -
      near {
      }
      pin {
        if {![dict exists $spares $name]} {
          fail "pin line of $name, which is no spare role"
        }
        lappend out [list pin [[dict get $spares $name] getName] $pin $reference]
      }
      rewire {
        lappend out $line
      }
      default {
        fail "patch line not understood: $line"
      }
    }
  }
  return $out
}

proc write_used_spares {spares path} {
  file mkdir [file dirname $path]
  set out [open $path w]
  dict for {role inst} $spares {
    puts $out "[$inst getName] [[$inst getMaster] getName] $role"
  }
  close $out
}

# The worst setup path at the slow corner and hold path at the fast one through each used spare
proc report_patch_paths {spares path} {
  set out [open $path w]
  dict for {role inst} $spares {
    set pin [get_pins [$inst getName]/Y]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
    puts $out [format "%-20s %-16s setup %8.1f ps  hold %8.1f ps" $role [$inst getName] $setup $hold]
  }
  close $out
  dict for {role inst} $spares {
    report_checks -path_delay max -corner slow -through [get_pins [$inst getName]/Y] -format full_clock_expanded \
      -digits 1 >> $path
  }
}
