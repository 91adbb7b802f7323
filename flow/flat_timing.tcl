set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set corner [lindex $corners 0]
set mode   $::env(SIGNOFF_MODE)
set stage  $::env(FLAT_TOP_STAGE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set top_sdc     $::env(SDC_FILE)
set report_path $::env(FLAT_REPORT)
set path_count  10
set part_sdc_dir $::env(FLAT_PARTITION_SDC_DIR)

proc part_file {part name} {
  return $::env(BUILD_DIR)/$part/$name
}

# INPUTS
set inputs [list $top_netlist $top_spef $top_sdc]
foreach part $partitions {
  lappend inputs [part_file $part final/final.v] [part_file $part final/final.spef] $part_sdc_dir/$part.sdc
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Flat timing of $level, mode $mode, corner $corner"
puts $report "top stage $stage: $top_netlist with $top_spef"
if {$stage ne "final"} {
  puts $report "the top's netlist and parasitics stand in for its final ones: written from $stage.odb, wires estimated"
}
puts $report ""

# LIBRARIES AND NETLISTS
# The partitions enter as their own routed netlists, so only the kit's Liberty is read.
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_verilog $top_netlist
foreach part $partitions {
  read_verilog [part_file $part final/final.v]
}
if {![link_design -hier -no_black_boxes $level]} {
  fail "the top does not link with its partitions' netlists"
}

set instances {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master in $partitions} {
    lappend instances [get_full_name $inst] $master
  }
}
foreach part $partitions {
  if {$part ni [dict values $instances]} {
    fail "no instance of $part in the top's netlist"
  }
}

# PARASITICS
# Each read's warnings are kept apart. A warning that a net, pin or node of the file is missing from
# the netlist means part of that file was not read; the sums of nets that several port nets of one
# file meet in, and capacitors inside one net, are normal.
set benign_warnings {STA-3280 STA-3493}
set unread_total 0

proc read_parasitics {label file args} {
  global report benign_warnings unread_total
  if {[catch {with_output_to_variable text {read_spef {*}$args $file}} message]} {
    puts $text
    fail "read_spef $args $file: $message"
  }
  set kinds {}
  set unread {}
  foreach line [split $text \n] {
    if {![regexp {^\[WARNING (STA-\d+)\]\s*(.*)$} $line -> id message]} {
      continue
    }
    dict incr kinds $id
    if {$id in $benign_warnings} {
      continue
    }
    if {[regexp {net (\S+?)[.,]?(?:\s|$)} $message -> net]} {
      dict set unread $net 1
    } else {
      dict set unread "$id [dict get $kinds $id]" 1
    }
  }
  puts $report [format "%-8s %-48s %6d unread  %s" $label $file [dict size $unread] [join [lsort [dict keys $kinds]] " "]]
  foreach net [lrange [lsort [dict keys $unread]] 0 9] {
    puts $report "           not read: $net"
  }
  incr unread_total [dict size $unread]
}

puts $report "PARASITICS"
read_parasitics top $top_spef
foreach {inst master} $instances {
  read_parasitics $inst [part_file $master final/final.spef] -path $inst
}

# A driver without parasitics counts as unread where its net reaches a load. Unused outputs of
# adders and flops, and inputs that the logic ignores, have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "report_parasitic_annotation names $name, which is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
puts $report "drivers without parasitics $unannotated ([llength $loaded] with loads), in part $partial"
foreach name [lrange $loaded 0 9] {
  puts $report "           no parasitics: $name"
}
incr unread_total [expr {[llength $loaded] + $partial}]
puts $report "unread nets in all $unread_total"
puts $report ""

# CONSTRAINTS
# The top's SDC carries the typical-only macros' derates.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# The SDC counts port budgets from the register nearest the mean clock arrival, which flat is taken
# over the partitions' registers too.
puts $report "PORT BUDGET REFERENCE"
foreach name {core_outside fabric_outside} {
  if {[info exists ::$name]} {
    set words [set ::$name]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
      lset words $at+1 [get_full_name [lindex $words $at+1]]
    }
    puts $report [format "%-15s %s" $name $words]
  }
}
puts $report ""

# SLACK
proc slack_figures {check} {
  set sense [dict get {setup max hold min} $check]
  return [list [worst_slack -$sense] [total_negative_slack -$sense] [sta::endpoint_violation_count $sense]]
}

proc path_line {path} {
  return [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  return [lindex $paths 0]
}

set figures {}
puts $report "SLACK (ps)"
puts $report [format "%-6s %9s %11s %10s" check wns tns violating]
foreach check {setup hold} {
  lassign [slack_figures $check] wns tns count
  puts $report [format "%-6s %9.1f %11.1f %10d" $check $wns $tns $count]
  lappend figures ${check}_wns [format %.1f $wns] ${check}_tns [format %.1f $tns] ${check}_violations $count
}
puts $report ""

foreach check {setup hold} {
  set sense [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $sense -slack_max -0.0 -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths]} {
    puts $report "FAILING $check ENDPOINTS, FIRST 20 (ps)"
    foreach path [lrange $paths 0 19] {
      puts $report [path_line $path]
    }
    puts $report ""
  }
}

set registers [all_registers -cells]
puts $report "SLACK BY KIND OF PATH (ps)"
foreach {kind from_to} [list registers [list -from $registers -to $registers] \
    "from ports" [list -from [all_inputs]] "to ports" [list -to [all_outputs]]] {
  set row [format "%-11s" $kind]
  foreach check {setup hold} {
    set sense [dict get {setup max hold min} $check]
    set path [worst_path -path_delay $sense {*}$from_to]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    append row [format "  %s %9s" $check $slack]
    lappend figures [string map {" " _} $kind]_$check $slack
  }
  puts $report $row
}
puts $report ""

# CROSSING PATHS
# A path crosses a boundary where it passes a port of a partition instance.
set boundary {}
foreach {inst master} $instances {
  set pins [get_pins $inst/*]
  dict set boundary $inst $pins
}
set all_boundary [concat {*}[dict values $boundary]]

puts $report "WORST PATHS ACROSS EACH PARTITION BOUNDARY (ps)"
foreach {inst master} $instances {
  foreach check {setup hold} {
    set sense [dict get {setup max hold min} $check]
    set path [worst_path -path_delay $sense -through [dict get $boundary $inst]]
    if {$path eq ""} {
      puts $report [format "%-8s %-5s     none" $inst $check]
    } else {
      puts $report [format "%-8s %-5s %s" $inst $check [path_line $path]]
    }
  }
}
puts $report ""

foreach check {setup hold} {
  set sense [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $sense -through $all_boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  puts $report "WORST $check PATHS ACROSS A BOUNDARY (ps)"
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts $report [path_line $path]
  }
  if {[llength $paths]} {
    lappend figures crossing_${check}_wns [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $report ""
}

# INSIDE THE PARTITIONS
# Paths that start and end on registers or macros of one instance, to set beside the partition alone.
proc instance_registers {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $prefix/* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

puts $report "INSIDE EACH PARTITION INSTANCE, REGISTER TO REGISTER (ps)"
foreach {inst master} $instances {
  set registers [instance_registers $inst]
  set row [format "%-8s %-9s %6d registers" $inst $master [llength $registers]]
  foreach check {setup hold} {
    set sense [dict get {setup max hold min} $check]
    set path [worst_path -path_delay $sense -from $registers -to $registers]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    append row [format "  %s %8s" $check $slack]
    lappend figures inside_${inst}_$check $slack
  }
  puts $report $row
}
puts $report ""

# FULL PATHS
close $report
foreach check {setup hold} {
  set sense [dict get {setup max hold min} $check]
  set out [open $report_path a]
  puts $out "WORST $check PATH OF EACH GROUP"
  close $out
  report_checks -path_delay $sense -format full_clock_expanded -digits 1 >> $report_path
  set out [open $report_path a]
  puts $out "WORST $check PATH ACROSS A BOUNDARY"
  close $out
  report_checks -path_delay $sense -through $all_boundary -format full_clock_expanded -fields {input_pin} \
    -digits 1 >> $report_path
}

# INPUT HOLD CREDIT
# Each partition times its link inputs' hold from a minimum input delay after the mean clock arrival at
# its own registers. Flat, the earliest arrival at the top's driver of each such pin, taken against that
# mean at the same instance, must be no earlier. A constant pin has no arrival.
proc claimed_credit {part} {
  global part_sdc_dir
  set in [open $part_sdc_dir/$part.sdc]
  set claims [regexp -all -inline -line {^set_input_delay \{\*\}\$outside -min (\S+) \$link_inputs$} [read $in]]
  close $in
  if {[llength $claims] != 2 || ![string is double -strict [lindex $claims 1]]} {
    fail "$part_sdc_dir/$part.sdc gives no single minimum input delay of its link inputs"
  }
  return [lindex $claims 1]
}

proc earliest {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path $vertex min]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set short {}
set link_pins {}
set out [open $report_path a]
puts $out ""
puts $out "INPUT HOLD CREDIT (ps): earliest link input against the mean clock arrival at the instance's registers"
puts $out [format "%-9s %-10s %10s %10s %8s  %s" instance partition mean earliest credit "pin (driver)"]
foreach {inst master} $instances {
  set clock_arrivals {}
  foreach register [all_registers -cells] {
    if {![string match $inst/* [get_full_name $register]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
      set arrival [earliest $clock_pin]
      if {$arrival ne ""} {
        lappend clock_arrivals $arrival
      }
    }
  }
  if {![llength $clock_arrivals]} {
    fail "no clocked register found in $inst"
  }
  set mean [expr {[tcl::mathop::+ {*}$clock_arrivals] / [llength $clock_arrivals]}]
  set first ""
  set first_pin ""
  set constants 0
  foreach pin [get_pins $inst/* -filter "direction == input"] {
    set port [string range [get_full_name $pin] [string length $inst/] end]
    if {[string match scan_* $port] || $port in {clk test_mode}} {
      continue
    }
    dict lappend link_pins $inst $pin
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_property $drivers is_hierarchical]} {
      fail "[get_full_name $pin] is not driven by one cell of the top"
    }
    set arrival [earliest $drivers]
    if {$arrival eq ""} {
      incr constants
    } elseif {$first eq "" || $arrival < $first} {
      set first $arrival
      set first_pin "[get_full_name $pin] ([get_full_name $drivers])"
    }
  }
  set claim [claimed_credit $master]
  set credit [expr {$first eq "" ? "none" : [format %.1f [expr {$first - $mean}]]}]
  puts $out [format "%-9s %-10s %10.1f %10s %8s  %s, %d pins constant" $inst $master $mean \
    [expr {$first eq "" ? "none" : [format %.1f $first]}] $credit $first_pin $constants]
  lappend figures input_credit_$inst $credit
  if {$credit ne "none" && $credit < $claim} {
    lappend short "$inst: earliest link input $credit ps after its mean clock, where $master's constraints take $claim"
  }
}
close $out

# LINK INPUT HOLD BY ENDPOINT
# The worst hold path of each register or macro pin inside an instance that passes one of its link
# inputs, to be joined with the same endpoint timed in the partition alone.
set link_hold_path $::env(FLAT_LINK_HOLD)
set out [open $link_hold_path.partial w]
puts $out "link input hold flat, mode $mode, corner $corner"
set count 0
foreach {inst master} $instances {
  set pins [expr {[dict exists $link_pins $inst] ? [dict get $link_pins $inst] : {}}]
  puts $out "instance $inst $master [llength $pins]"
  if {![llength $pins]} {
    continue
  }
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match $inst/* $endpoint]} {
      continue
    }
    puts $out [format "%s %s %.1f %s" $inst [string range $endpoint [string length $inst/] end] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    incr count
  }
}
puts $out "END $count endpoints"
close $out
file rename -force $link_hold_path.partial $link_hold_path

# PARTITIONS ALONE
# Each partition is linked again on its own, with its own SDC in the same mode, so that its inside
# paths can be set beside the flat ones at the same corner and with the same tool.
set alone {}
foreach part $partitions {
  if {![link_design -hier -no_black_boxes $part]} {
    fail "$part does not link on its own"
  }
  if {[catch {read_spef [part_file $part final/final.spef]} message]} {
    fail "read_spef for $part alone: $message"
  }
  set ::clock_tree_built 1
  read_sdc $part_sdc_dir/$part.sdc
  set_propagated_clock [all_clocks]
  set registers [all_registers -cells]
  foreach check {setup hold} {
    set sense [dict get {setup max hold min} $check]
    set path [worst_path -path_delay $sense -from $registers -to $registers]
    dict set alone $part inside_$check [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    dict set alone $part all_$check [format %.1f [worst_slack -$sense]]
  }
}

set out [open $report_path a]
puts $out ""
puts $out "PARTITIONS ALONE, OWN SDC, SAME MODE AND CORNER (ps)"
puts $out [format "%-9s %14s %14s %12s %12s" partition "inside setup" "inside hold" "all setup" "all hold"]
dict for {part values} $alone {
  puts $out [format "%-9s %14s %14s %12s %12s" $part [dict get $values inside_setup] [dict get $values inside_hold] \
    [dict get $values all_setup] [dict get $values all_hold]]
  dict for {name value} $values {
    lappend figures alone_${part}_$name $value
  }
}

# FIGURES
# One line each, for the summary
puts $out ""
puts $out "FIGURES"
lappend figures unread_nets $unread_total
foreach {name value} [concat [list mode $mode corner $corner top_stage $stage] $figures] {
  puts $out [format "%-28s %s" $name $value]
}
puts $out "END"
close $out
if {[llength $short]} {
  fail [join $short "; "]
}
