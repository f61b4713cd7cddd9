# Clock tree of tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/cts
file mkdir $out

# Read the placement at the slow and fast corners
open_stage place {slow fast}
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Estimate clock wires on M5, where the trunks run, rather than at the platform's mean
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build one tree for each clock, with its buffers kept off the macros.
# The clock pins stand above the north banks, so the root buffers are legalized into the band below them.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners with the delay cells that the placement stage leaves out
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
check_supplies
check_constraints $out/check_setup.txt

# Report timing and the tree
estimate_parasitics -placement
report_stage_timing cts
report_vt_mix cts
report_to $out/clock_skew.txt {report_clock_skew}
report_to $out/clock_latency.txt {report_clock_latency}
report_to $out/area.txt {report_design_area}
puts "cts: [exec cat $out/area.txt]"
write_stage cts
