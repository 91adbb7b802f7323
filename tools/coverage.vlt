`verilator_config

// Points in the RTL only
coverage_off -file "tb/*"
coverage_off -file "models/*"
coverage_off -file "*/verilog/stdcell/*"
