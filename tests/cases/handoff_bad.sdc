# The period is a variable, and the derates, port delays, drivers and loads are missing.
set period 1250
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
