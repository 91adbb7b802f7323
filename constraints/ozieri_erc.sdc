# MODE
# Sign-off names the mode. Without one, as in the layout flow, the functional clocks apply and the
# scan enable and test mode stay free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
set core_period [expr {$shift ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# CLOCK CROSSINGS
# The clocks are asynchronous. Their only register-to-register paths are the bridge's request,
# acknowledge and held words, and the fabric reset synchronizer's output that lowers the request, all
# synchronized or held until acknowledged, so each gets one core period and no hold check, in place of
# a false path. The bound names the registers
# of each clock rather than the clocks: in shift the tester pulses both clocks at one 10 ns edge and
# drives scan_en from that edge, so the enable is timed into each clock's registers at that edge.
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $fabric_registers
set_max_delay 1111 -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The partitions' SRAMs and register files keep the derates of their typical-only views, as the
# partitions' constraints give them. They match no instance on the partitions' abstracts and serve
# when the top is timed flat on the partitions' netlists.
set_timing_derate -cell_delay -early 0.66 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.56 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.50 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.66 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.56 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.50 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# The functional mode holds scan_en and test_mode low. Shift holds only test_mode high, so that scan_en,
# which switches between shift and capture cycles, is timed at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# RESET INPUTS
# Both resets assert asynchronously and are synchronized at the top, so their wires get one core
# period and no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# COMMAND PORT
set_input_delay {*}$core_outside -max 500 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# DESCRIPTOR PORT
set_input_delay {*}$core_outside -max 550 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_valid* desc_data*}]

# BACKEND PORT
set_input_delay {*}$core_outside -max 625 [get_ports {bk_valid bk_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {bk_valid bk_data*}]
set_output_delay {*}$core_outside -max 625 [get_ports bk_ready]
set_output_delay {*}$core_outside -min 0 [get_ports bk_ready]

# AHB-LITE PORT
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN PORTS
# Shift runs slowly, so the tester gets 40% of the period on each side. The last chain is the fabric
# domain's, after those of the four banks, the sequencer and the top's core logic.
set fabric_chain [expr {4 * 10 + 14 + 14}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
# The layout flow times scan_en and test_mode at the functional period. Their trees span the die,
# so there they get the whole period; sign-off's shift mode holds scan_en to the tester's 40%.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {$mode eq "flow" ? 0 : $scan_budget}] $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
# At 1,111 and 2,500 ps the core and fabric edges come as close as 1 ps, so in the layout flow each
# clock's registers take the test controls from their own clock's edge, never from the other's.
if {$mode eq "flow"} {
  set_input_delay {*}$fabric_outside -max 0 -add_delay $test_controls
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_controls
  set_false_path -from [get_clocks core_clk] -through $test_controls -to [get_clocks fabric_clk]
  set_false_path -from [get_clocks fabric_clk] -through $test_controls -to [get_clocks core_clk]
}
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]
