# tl1 functional mode

# The level's clock file, read first, sets core_period and axi_period in ps

# Core and AXI4-Lite clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The compute unit may deliver the two clock pins up to 20 ps apart, so paths between the clocks carry that skew on top
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# Functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# West requests
set west_inputs [get_ports {req_valid req_line_addr[*] req_word_sel[*] req_lane_mask[*] req_wave_id[*] req_id[*]}]
set_input_delay {*}$core -max 355 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 355 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# East texels
set east_outputs [get_ports {tex_valid tex_data[*] tex_lane_mask[*] tex_wave_id[*] tex_req_id[*]}]
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# South L2 link
set south_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_id[*] l2_fill_beat l2_fill_data[*]}]
set south_outputs [get_ports {l2_req_valid l2_req_line_addr[*] l2_req_id[*] l2_req_prefetch}]
set_input_delay {*}$core -max 485 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 485 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# North AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan chains, 0 to 14 on clk and 15 on axi_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set scan_budget [expr {$core_period / 2}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max [expr {$axi_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max [expr {$axi_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and axi_rst_n change at any time and reach only the first stage of their synchronizers, which resolves them.
# Launch them from their own clock so the timer sees a path, bound the wire to one period, and skip the hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
