# Deliberately bad constraints: a delay on a port that does not exist
create_clock -name clk -period 889 [get_ports clk]
set_input_delay 100 -clock clk [get_ports req_line_address[*]]
