# Synthesis of one level, driven by the variables that tools.mk exports.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}
proc optional {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF); macro views come last.
read_liberty {*}[setting SYNTH_LIBS] {*}[optional SYNTH_MACRO_LIBS]
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]

# SOURCES
set boxes {}
foreach module [optional SYNTH_BLACKBOXES] {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]

# Modules that the floorplan fences by name keep their hierarchy in place, so that every cell of
# theirs carries the instance path.
set kept [optional SYNTH_KEEP]
if {[llength $kept]} {
  set_keep_hierarchy -in_place {*}$kept
}
set_reset_inputs [setting SYNTH_RESETS]

# REGISTERS
# Registers pair by name with the RTL for the register-by-register check of the netlist, and keep
# their polarity; equal and constant ones stay too. Choices whose arms agree keep that value under
# an unknown select where a four-state run of the cells needs it (the top's ahb_hresp after reset).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -needed_arms

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
foreach extra [optional SYNTH_EXTRA_SDC] {
  read_sdc $extra
}
# Port budgets count from the registers' mean clock arrival, so the estimate must not add a
# clock tree in front of the ports: a given latency of zero keeps it out.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage > $out/cells.rpt
report_check_types -violators > $out/electrical.rpt
write_register_record $out/registers.tsv

# SUMMARY
# FLOW-040's slack is that of the first path of the estimate; report_results times without repair.
proc first_match {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} { return "none" }
  return $value
}
set summary [open $out/summary.rpt w]
foreach figure {cells registers area} {
  puts $summary [format "%-18s %s" $figure [first_match $out/results.rpt "^$figure (\\S+)"]]
}
puts $summary [format "%-18s %s" slack_estimate_ps [first_match $out/estimate.rpt {slack (-?[0-9.]+)$}]]
puts $summary [format "%-18s %.1f" slack_unrepaired_ps [worst_slack -max]]

# Library cells count by the flavour suffix of their name; macros and boxes have none.
array set count {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set library_cells [expr {$count(L) + $count(R) + $count(SL)}]
foreach flavour {L R SL} {
  set share [expr {$library_cells ? 100.0 * $count($flavour) / $library_cells : 0.0}]
  puts $summary [format "%-18s %d (%.1f%%)" ${flavour}VT_cells $count($flavour) $share]
}
puts $summary [format "%-18s %d" macros_and_boxes $count(other)]
close $summary

if {[llength $kept]} {
  write_netlist -flat -paths $out/synth.v
} else {
  write_netlist $out/synth.v
}
