# OUTLINE
# The area follows from the utilization target over the plan's column height, so only the width moves.
lassign [site_size] site_w row_h
set lanes   [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $macro_master"] {get_full_name $cell}]]
set master  [$db findMaster $macro_master]
set macro_w [dbu_to_um [$master getWidth]]
set macro_h [dbu_to_um [$master getHeight]]

# The lanes sit in the south-west corner, so the die edges clip their keep-outs on the west and south.
set blocked [expr {([llength $lanes] * ($macro_w + 2 * $macro_halo) - $macro_halo) * ($macro_h + $macro_halo)}]
set needed  [expr {$placed_cell_area / $target_utilization + $blocked}]
set die_h   [expr {$column_rows * $row_h}]
set die_w   [snap_up [expr {$needed / $die_h}] $site_w]

puts [format "floorplan: die %.3f x %.3f um for %.0f um2 of cells and keep-outs" $die_w $die_h $needed]
initialize_floorplan -site $site_name -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h"
source $platform/openRoad/make_tracks.tcl

# MACROS
# The two lane queues form a facing pair at the south-west corner, toward the descriptor port, with
# their pins (west edge, M4) turned into the channel between them.
set x 0.0
foreach name $lanes orient {MY R0} {
  place_macro -macro_name $name -location "$x 0" -orientation $orient -exact
  set x [expr {$x + $macro_w + $lane_channel}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
place_channel_taps

# PINS
# Descriptors leave on the south edge just east of the lane queues; every other link faces the central
# channel on the east edge, centred on the outline's middle.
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

set south_start [expr {$x - $lane_channel + $macro_halo}]
set_io_pin_constraint -pin_names $south -region bottom:$south_start-[expr {min($south_start + $south_span, $die_w)}]
set_io_pin_constraint -pin_names $east \
  -region right:[expr {max(0.0, ($die_h - $east_span) / 2)}]-[expr {min($die_h, ($die_h + $east_span) / 2)}]
place_pins -hor_layers $east_layers -ver_layers $south_layer -min_distance $pin_tracks -min_distance_in_tracks \
  {*}[strap_exclusions $die_w $die_h $south_clearance $east_clearance]
