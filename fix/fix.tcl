set fix_dir  [file dirname [file normalize [info script]]]
set eco_dir  [file dirname $fix_dir]/eco
set flow_dir [file dirname $fix_dir]/flow
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $eco_dir/procs.tcl
source $fix_dir/procs.tcl
source $fix_dir/settings.tcl
set ::clock_tree_built 1
set reports $results/reports
file mkdir $reports $results/eco $results/scan

# BASE
# Release 1.1's routed and filled database: no cell is added, removed, resized or moved.
read_libs
read_db $::env(BASE_DIR)/$level/final.odb
read_constraints

# START
# The database read must be run r17's layout, cell for cell and wire for wire.
write_def $results/fix/start.def
if {[catch {exec python3 $fix_dir/def_digest.py check --def $results/fix/start.def --digest $::env(FIX_START_DIGEST)} message]} {
  fail "the start is not release 1.1's layout: $message"
}
puts $message
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before [snapshot]
foreach corner $corners {
  read_spef -corner $corner $::env(BASE_DIR)/$level/final/final.spef
}
constraints_on_routes
report_timing_summary $reports/fix_base.rpt
global_route -start_incremental

# PATCH
# Each role of the patch takes the nearest free spare of its type, in the order of the patch.
set lines [read_patch $::env(FIX_PATCH)]
set spares [assign_spares $lines]
set held [release_spares $spares]
lassign [apply_patch [spare_lines $lines $spares]] cells registers released
foreach object $held {
  $object setDoNotTouch 1
}
if {[llength $cells] || [llength $registers]} {
  fail "the patch adds cells, which a metal fix may not"
}
write_used_spares $spares $results/fix/spares_used.txt
write_chains $results/scan/chains.txt [read_chains $::env(BASE_DIR)/$level/final/chains.txt]

# TIMING BEFORE ROUTING
# The patch's nets get placement estimates, the others keep their extracted parasitics. The SRAM pins
# are judged here, at the slow corner with the macro derates of the constraints.
set patched [touched_nets $before]
lassign [split_branches $patched $before [lindex [split $fix_layers -] end]] patched branches
cut_branch_stubs $branches $results/eco/fix_route
estimate_parasitics -placement
report_patch_paths $spares $reports/fix_placed.rpt

# ROUTING
# Only the patch's nets are routed, on the fix's layers, around every other net's wires. A touched net
# with wires above them keeps its wires and gets a branch to its new pins.
set ::env(HELD_LAYERS) $fix_layers
reroute $patched $reports fix_route $branches

# TIMING ON THE ROUTES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco/route.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco/route.spef
}
constraints_on_routes
report_timing_summary $reports/fix_after.rpt
report_patch_paths $spares $reports/fix_routed.rpt
report_figures $before $reports/fix_figures.rpt [rerouted_count $before]
save_stage eco
