# Deliberately bad constraints: clocks and inputs only, so every output is unconstrained
create_clock -name clk -period 889 [get_ports clk]
create_clock -name axi_clk -period 1778 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay 0 -clock clk [all_inputs]
