# Leakage of a level's final layout at the slow corner (SS, 0.63 V, 100 C). Leakage needs no activity,
# so the figure is the cells' and macros' static power at that corner. A top counts its own cells and
# what its partitions' views state, which is no leakage: the block's leakage is the sum of the levels'.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
if {$corners ne "slow"} {
  fail "leakage is reported at the slow corner alone (CORNERS=slow), not $corners"
}
load_stage final
set power [sta::design_power [sta::find_corner slow]]
if {[llength $power] < 4} {
  fail "no design power at the slow corner"
}
lassign $power internal switching leakage total
set path $results/reports/leakage_ss.rpt
file mkdir [file dirname $path]
set out [open $path w]
puts $out [format "%-11s leakage at SS %8.3f mW (%d instances of %s)" $level [expr {$leakage * 1e3}] \
  [llength [[ord::get_db_block] getInsts]] $results/final.odb]
close $out
report_power -corner slow
puts [format "%s: leakage at SS %.3f mW" $level [expr {$leakage * 1e3}]]
