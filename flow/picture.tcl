set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# CONGESTION
# The global route is made again here, with the layers and adjustment of the flow, for the heat map.
if {[info exists ::env(CONGESTION)]} {
  source $platform/setRC.tcl
  set level [[ord::get_db_block] getName]
  source [file dirname [info script]]/$level/settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -allow_congestion
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/StdCells" visible false
}

save_image -width $width $::env(IMAGE_FILE)
