set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

# A stand-in for the top's final netlist and SPEF, from an earlier stage with estimated wires
set stage  $::env(FLAT_TOP_STAGE)
set netlist $::env(FLAT_TOP_NETLIST)
set spef   $::env(FLAT_TOP_SPEF)
set database $results/$stage.odb
if {![file readable $database]} {
  fail "no database $database for the top's stand-in"
}
file mkdir [file dirname $netlist]

# The wire values are in the units that the Liberty sets, so it is read first.
define_corners slow
foreach lib [corner_libs slow] {
  read_liberty -corner slow $lib
}
read_db $database
source $platform/setRC.tcl
rename_port_named_nets

# Global routes give the better estimate, so a stage that has them uses them.
if {$stage in {grt route}} {
  estimate_parasitics -global_routing -spef_file $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
write_verilog -remove_cells $physical_cells $netlist
