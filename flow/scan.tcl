set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Each DFFHQNxN becomes SDFHxN of the same drive and threshold. SDFH has only QN, so every chain inverts at
# each stage. Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay.
set swapped 0
foreach inst [lsort [$block getInsts]] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  if {[matches_any [$inst getName] $scan_exclude]} {
    continue
  }
  replace_flop $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  incr swapped
}
puts "scan: swapped $swapped flops"

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# STITCH
set enable [port_net scan_en]
set chain_file [open $results/scan/chains.txt w]
foreach {clock chains base} [scan_domains] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
  puts "scan: $clock has [llength $flops] scan flops in $chains chains, up to $per_chain a chain"
  if {$per_chain > $max_chain_length} {
    puts "scan: $clock needs at least [expr {int(ceil(double([llength $flops]) / $max_chain_length))}] chains"
  }

  set ordered [order_by_location $flops $scan_band]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $chains}]
    set last  [expr {($chain + 1) * [llength $ordered] / $chains - 1}]
    set members [lrange $ordered $first $last]
    # A synchronizer's first stage never ends a chain: turn the chain round if it would.
    if {[matches_any [[lindex $members end] getName] $sync_first_stage]} {
      set members [lreverse $members]
    }
    set bit [expr {$base + $chain}]
    stitch_chain $members scan_in\[$bit\] scan_out\[$bit\] $enable
    puts $chain_file "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $members]"
    foreach inst $members {
      puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
  }
}
close $chain_file

# OUTPUT BUFFERS
buffer_bare_outputs $port_buffer
global_connect

save_stage scan
