source [file dirname [file normalize [info script]]]/handoff.tcl
set sdc  $::env(HANDOFF_SDC)
set name [file rootname [file tail $sdc]]
set misses {}

# STANDALONE
# Outside braces, a hand-off SDC holds only constraint commands: no source line, variable, loop or
# expression that would need the project's files or a helper.
set in [open $sdc]
set text [read $in]
close $in
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  while {[regsub -all {\{[^{}]*\}} $line {} line]} {}
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {source set proc if foreach for while eval namespace package uplevel upvar}} {
    lappend misses "line $number: $command"
  } elseif {[regexp {\$|\[\s*expr\M|at_mean_arrival|mean_clock_arrival} $line]} {
    lappend misses "line $number: unresolved [string range [string trim $line] 0 60]"
  }
}

# RELOAD
# A fresh session with the same libraries and parasitics reads the file alone; every endpoint's
# slack at every corner, and the endpoints left unconstrained, must be as in the session that wrote it.
read_handoff_layout
read_sdc $sdc
report_endpoint_slacks $checks/$name.reloaded.txt

# The timer's own messages land in the report wherever a session first meets their cause, so they are
# left out of both lists and counted.
proc report_lines {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  return [lsearch -all -inline -not -regexp $lines {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]}]
}
set written [report_lines $checks/${level}_$mode.written.txt]
set reloaded [report_lines $checks/$name.reloaded.txt]
set differ 0
foreach before $written after $reloaded {
  if {$before ne $after} {
    if {!$differ} {
      lappend misses "first difference: '[string trim $before]' against '[string trim $after]'"
    }
    incr differ
  }
}
if {$differ} {
  lappend misses "$differ lines of endpoint slacks differ from the [llength $written] written"
}

if {[llength $misses]} {
  set report [join [concat [list "handoff sdc $name: FAIL"] [lmap miss $misses {string cat "  " $miss}]] \n]
} else {
  set report "handoff sdc $name: PASS, [llength $written] lines of endpoint slacks equal after reloading alone"
}
set out [open $checks/$name.rpt w]
puts $out $report
close $out
puts $report
exit [expr {[llength $misses] ? 1 : 0}]
