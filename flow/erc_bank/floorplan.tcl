# OUTLINE
lassign [site_size] site_w row_h
set macros  [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $macro_master"] {get_full_name $cell}]]
set master  [$db findMaster $macro_master]
set macro_w [dbu_to_um [$master getWidth]]
set macro_h [dbu_to_um [$master getHeight]]
set pairs   [expr {[llength $macros] / 2}]

set die_w [snap_up [expr {[llength $macros] * $macro_w + $pairs * $pin_channel}] $site_w]

# The way checks sit in the pair channels, so the south band is only as tall as the utilization target leaves.
set blocked [expr {([llength $macros] * $macro_w + $pairs * 2 * $macro_halo) * ($macro_h + $macro_halo)}]
set by_area [expr {($placed_cell_area / $target_utilization + $blocked) / $die_w}]
set die_h   [snap_up [expr {max($by_area, $macro_h + $macro_halo + $least_band)}] $row_h]

puts [format "floorplan: die %.3f x %.3f um, height by area %.2f, south band %.2f" $die_w $die_h $by_area [expr {$die_h - $macro_h}]]
initialize_floorplan -site $site_name -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h"
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each pair faces its pins (west edge, M4) into a shared channel, MY on the left and R0 on the right.
# The row stays on the M4 track grid so that every pin lands on a track.
set macro_y [snap_down [expr {$die_h - $macro_h}] [layer_pitch M4]]
set x 0.0
foreach name $macros orient [lrepeat $pairs MY R0] {
  place_macro -macro_name $name -location "$x $macro_y" -orientation $orient -exact
  set x [expr {$x + $macro_w + ($orient eq "MY" ? $pin_channel : 0.0)}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
place_channel_taps

# PINS
# All pins sit near the south-east corner, which faces the hub in every orientation at the top.
set south [lsort -unique [lmap port [get_ports $south_pins] {get_full_name $port}]]
set east  {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $south} {
    lappend east [get_full_name $port]
  }
}
set south_span [pin_span [llength $south] $south_layer $south_spread]
set east_span  [pin_span [llength $east] $east_layers $east_spread]
puts [format "pins: %d south over %.1f um, %d east over %.1f um" [llength $south] $south_span [llength $east] $east_span]

set_io_pin_constraint -pin_names $south -region bottom:[expr {$die_w - $south_span}]-$die_w
set_io_pin_constraint -pin_names $east -region right:0-$east_span
place_pins -hor_layers $east_layers -ver_layers $south_layer -min_distance $pin_tracks -min_distance_in_tracks \
  {*}[strap_exclusions $die_w $die_h $south_clearance $east_clearance $east_layers]
