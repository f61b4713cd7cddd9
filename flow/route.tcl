# Routing of tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

# Read the clock tree stage at the slow and fast corners
open_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]

# Route globally and repair what the routed wires show
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage_timing route

# Route in detail, then fill the rows
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "detailed routing left $violations violations, see $out/drc.rpt"
}
report_vt_mix route
write_stage route
