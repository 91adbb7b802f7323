# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own rows in the channels and edge regions.
set bank_h [dbu_to_um [[[ord::get_db] findMaster $bank_master] getHeight]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset \
  -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}]
set strap_reference [expr {$bank_h + $partition_channel / 2.0}]
lassign [strap_offset $strap_reference] m6_offset m6_first
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch -offset $m6_offset \
  -spacing [expr {$strap_pitch / 2.0 - $m6_strap_width}] -starts_with $m6_first

# M7 straps stand only between the reserved bands, so that no via stack blocks a chip bus track. Each
# segment's outermost straps sit half a micron from its ends, and the two nets change places across each
# band, so that a rail's M6 pins under a band reach a stack of their own net on both sides within about
# 44 um. The west edge starts with VDD over the sequencer's lane queues. Between the two ends the nets
# alternate every half pitch; where the series from the two ends meet, one strap fills a gap that
# would leave a net a pitch and a half apart.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]]
  }
}
set edges [concat 0.0 {*}[lsort -real -index 0 $bands] $die_w]
set half_pitch [expr {$m7_strap_pitch / 2.0}]
proc other_net {net} { return [expr {$net eq "VDD" ? "VSS" : "VDD"}] }
set m7_straps {}
set segment 0
foreach {x0 x1} $edges {
  set first [expr {$segment == 0 ? "VDD" : "VSS"}]
  set last  "VDD"
  set left  [expr {$x0 + $m7_edge_clearance + $m7_strap_width / 2.0}]
  set right [expr {$x1 - $m7_edge_clearance - $m7_strap_width / 2.0}]
  set intervals [expr {int(floor(($right - $left) / $half_pitch + 1e-9))}]
  if {$intervals < 1} {
    incr segment
    continue
  }
  set from_left [expr {$intervals / 2}]
  set from_right [expr {$intervals - $from_left - 1}]
  set net $first
  for {set i 0} {$i <= $from_left} {incr i} {
    lappend m7_straps [list [expr {$left + $i * $half_pitch}] $net]
    set inner_left $net
    set net [other_net $net]
  }
  set net $last
  for {set j 0} {$j <= $from_right} {incr j} {
    lappend m7_straps [list [expr {$right - $j * $half_pitch}] $net]
    set inner_right $net
    set net [other_net $net]
  }
  set gap_left [expr {$left + $from_left * $half_pitch}]
  set gap_right [expr {$right - $from_right * $half_pitch}]
  if {$inner_left eq $inner_right} {
    lappend m7_straps [list [expr {($gap_left + $gap_right) / 2.0}] [other_net $inner_left]]
  }
  incr segment
}
# A stripe's offset is its centre line
foreach strap [lsort -real -index 0 $m7_straps] {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_strap_width -pitch $m7_strap_pitch \
    -offset $x -number_of_straps 1
}
puts "pdn: [llength $m7_straps] M7 straps between the reserved bands: [lsort -real -index 0 $m7_straps]"

# M8 straps lie over the partitions' M6 strap pins, net for net, whichever way a partition is turned.
lassign [strap_offset $strap_reference $m8_strap_width] m8_offset m8_first
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $strap_pitch -offset $m8_offset \
  -spacing [expr {$strap_pitch / 2.0 - $m8_strap_width}] -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 1.0 \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Partitions bring their supplies up as M6 strap pins, which the M7 straps join with stacked vias.
define_pdn_grid -name partitions -macro -cells [list $bank_master $seq_master] -voltage_domains CORE \
  -halo "$partition_halo $partition_halo $partition_halo $partition_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
