# The macros have a typical view only. Their derates come from the kit's own cells, whose delays at the
# slow and fast corners are set against the typical one at the slews and loads of the SRAM pins on the
# routed bank. The register file's pins see lighter loads, where the ratios come out closer to 1.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set report      $::env(DERATE_REPORT)
set flavours    {R L SL}
set corners     {SS TT FF}

# PIN CONDITIONS (ps, fF)
set clock_slew  35
set data_slew   145
set output_load 4
set input_load  51

# PROBE NETLIST
# Per flavour: a scan flop on the macro's clock and data slews with a macro output's load on QN, a small
# buffer into that load and the buffer that drives the macros' shared input nets.
set netlist [file rootname $report].v
set out [open $netlist w]
puts $out "module derate_probe (clk, d, a, [join [lmap vt $flavours { list q_$vt,out_$vt,in_$vt }] ,]);"
puts $out "  input clk, d, a;"
foreach vt $flavours {
  puts $out "  output q_$vt, out_$vt, in_$vt;"
  puts $out "  SDFHx1_ASAP7_75t_$vt flop_$vt (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q_$vt));"
  puts $out "  BUFx2_ASAP7_75t_$vt out_buffer_$vt (.A(a), .Y(out_$vt));"
  puts $out "  BUFx6f_ASAP7_75t_$vt in_buffer_$vt (.A(a), .Y(in_$vt));"
}
puts $out "endmodule"
close $out

define_corners {*}$corners
foreach corner $corners {
  foreach vt $flavours {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
}
read_verilog $netlist
link_design derate_probe

create_clock -name clk -period 1000 [get_ports clk]
set_clock_transition $clock_slew [get_clocks clk]
set_input_delay 0 -clock clk [get_ports {d a}]
set_input_transition $data_slew [get_ports {d a}]
foreach vt $flavours {
  set_load $output_load [get_ports [list q_$vt out_$vt]]
  set_load $input_load [get_ports in_$vt]
}

# ARC VALUES
# Each transition and condition of an arc, in the order that the timer lists them
proc arc_values {from to corner kind} {
  sta::redirect_string_begin
  report_dcalc -from $from -to $to -corner $corner -max
  set text [sta::redirect_string_end]
  set values {}
  set arc_type delay
  foreach line [split $text \n] {
    regexp {^Arc type: (\S+)} $line -> arc_type
    if {[regexp {^(Delay|Check) = (-?[0-9.]+)} $line -> what value]
        && (($kind eq "delay" && $what eq "Delay") || $kind eq $arc_type)} {
      lappend values $value
    }
  }
  return $values
}

# TABLE
# A ratio is taken transition by transition: the largest for SS against TT, the smallest for FF.
set arcs {
  "flop clock to QN"             flop        CLK QN delay
  "flop setup"                   flop        CLK D  setup
  "BUFx2 into macro output load" out_buffer  A   Y  delay
  "BUFx6f into macro input net"  in_buffer   A   Y  delay
}
set out [open $report w]
puts $out [format "%-30s %-3s %8s %7s %7s" arc vt TT SS/TT FF/TT]
set delay_slow 0
set delay_fast 10
set setup_slow 0
foreach vt $flavours {
  foreach {arc instance from to kind} $arcs {
    set typical [arc_values ${instance}_$vt/$from ${instance}_$vt/$to TT $kind]
    set slow_ratio [tcl::mathfunc::max {*}[lmap slow [arc_values ${instance}_$vt/$from ${instance}_$vt/$to SS $kind] \
      typ $typical { expr {$slow / $typ} }]]
    set fast_ratio [tcl::mathfunc::min {*}[lmap fast [arc_values ${instance}_$vt/$from ${instance}_$vt/$to FF $kind] \
      typ $typical { expr {$fast / $typ} }]]
    puts $out [format "%-30s %-3s %8.2f %7.3f %7.3f" $arc $vt [tcl::mathfunc::max {*}$typical] $slow_ratio $fast_ratio]
    if {$kind eq "setup"} {
      set setup_slow [expr {max($setup_slow, $slow_ratio)}]
    } else {
      set delay_slow [expr {max($delay_slow, $slow_ratio)}]
      set delay_fast [expr {min($delay_fast, $fast_ratio)}]
    }
  }
}
puts $out ""
puts $out [format "delay SS/TT largest %.3f, FF/TT smallest %.3f; setup SS/TT largest %.3f" \
  $delay_slow $delay_fast $setup_slow]
close $out
