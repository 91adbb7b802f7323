set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef -corner $corner $results/final/final.spef
file mkdir $results/checks
set block [ord::get_db_block]
set offset [expr {[info exists ::env(CLOCK_CHECK_OFFSET)] ? $::env(CLOCK_CHECK_OFFSET) : 0.0}]

# TOP REGISTERS
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $results/checks/clock_check.rpt w]
puts $out [format "core_clk %s: %d top registers, mean arrival %.1f ps, from %.1f to %.1f ps" $corner \
  [llength $arrivals] $top_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# PARTITION REGISTERS
# Each partition's registers are clocked at its pin's arrival plus the insertion delay that its own
# tree gives them (the mean register arrival of its view's session).
set faults 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
foreach inst [lsort $partitions] {
  set master [[[$block findInst $inst] getMaster] getName]
  set report $::env(BUILD_DIR)/$master/reports/views_${corner}_clock.rpt
  set insertion ""
  if {[file exists $report]} {
    set in [open $report]
    regexp -line {^core_clk\s+\S+\s+mean register arrival\s+(\S+)} [read $in] -> insertion
    close $in
  }
  if {$insertion eq ""} {
    puts $out "FAIL: no insertion delay of $master in $report"
    incr faults
    continue
  }
  set pin [clock_pin_arrival $inst/clk]
  set registers [expr {$pin + $insertion + $offset}]
  set difference [expr {$registers - $top_mean}]
  set verdict [expr {abs($difference) <= $clock_tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts $out [format "%-8s %-10s pin %6.1f + insertion %6.1f = %6.1f ps, %+6.1f ps from the top's mean (limit %.0f)  %s" \
    $inst $master $pin [expr {$insertion + $offset}] $registers $difference $clock_tolerance $verdict]
}
puts $out [expr {$faults ? "clock check: FAIL" : "clock check: PASS"}]
close $out
if {$faults} {
  exit 1
}
