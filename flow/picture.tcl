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
set image [file normalize $::env(IMAGE_FILE)]
file delete $image

# SPARE GROUPS
# Each group is labelled above the cells on its tie net, which the routing would otherwise hide.
set block [ord::get_db_block]
set labels {}
foreach inst [$block getInsts] {
  if {![string match tie_spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box xMax] [$box yMax]] x0 x1 y1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        set box [[$load getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  lappend labels [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $y1]
}

# PATCH
# A revision's picture marks the spares that its patch used and the nets that it routed, each listed one
# a line in the files given.
proc listed_names {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  set in [open $::env($variable)]
  set names [lmap line [split [read $in] \n] {expr {$line eq "" ? [continue] : [lindex $line 0]}}]
  close $in
  return $names
}
set used_spares [listed_names USED_SPARES]
set patch_nets  [listed_names PATCH_NETS]

# The supply grid hides the channels' wiring, so it is left out. Highlights and labels exist only in
# the GUI, so the picture is taken inside it, offscreen.
proc draw_picture {image width labels used_spares patch_nets} {
  select -name spare_* -type Inst -highlight 4
  select -name tie_spare_* -type Inst -highlight 4
  foreach {x y} $labels {
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 9 spare
  }
  foreach name $patch_nets {
    select -name $name -type Net -highlight 1
  }
  foreach name $used_spares {
    select -name $name -type Inst -highlight 2
  }
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
}
gui::show [list draw_picture $image $width $labels $used_spares $patch_nets] false
if {![file exists $image]} {
  error "no picture written to $image"
}
