set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

# One corner a session. The kit's rules hold a single model, so every corner extracts from model 0 and
# the corners' files differ only in name, as in the flow's own timing.
set corner [lindex $corners 0]
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
