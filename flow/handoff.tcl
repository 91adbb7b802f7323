set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set mode    $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_LEVEL_DIR)
set checks  $::env(HANDOFF_CHECKS)
file mkdir $checks

# The routed level at every corner, with the hand-off's own parasitics
proc read_handoff_layout {} {
  global results corners handoff level
  read_libs
  read_db $results/final.odb
  foreach corner $corners {
    read_spef -corner $corner $handoff/${level}_$corner.spef
  }
}

# Slack of every endpoint at every corner, setup and hold, then the endpoints left unconstrained
proc report_endpoint_slacks {path} {
  close [open $path w]
  foreach corner $::corners {
    foreach delay {max min} {
      set out [open $path a]
      puts $out "corner $corner, $delay delay"
      close $out
      report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 >> $path
    }
  }
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $path
}
