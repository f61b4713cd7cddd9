# Global routing of tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/groute
file mkdir $out

# Read the clock tree stage at the slow and fast corners
open_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Print setup and hold at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Route globally
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_corners "groute: global"

# Repair what the routed wires show, and route the changed nets again.
# Repair slew and capacitance with a margin, since full-7's extracted wires left 231 slew misses at SS that
# placement's estimates had passed. The delay cells stay out until hold repair, or repair_design takes them
# as repeaters.
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Put a delay cell in front of each register that an input reaches with little hold slack at FF.
# Sign-off times FF alone, so its reference register for the input budgets lies nearer the FF mean than the one
# that this session chooses over both corners, and full-7's l2_fill_data[171] lost 6 ps to that and 9 ps to
# extraction, from +15 ps here to -0.1 ps at sign-off, with only an input buffer on the path.
set input_margin [expr {$::env(HOLD_MARGIN_PS) + $::env(INPUT_HOLD_ALLOWANCE_PS)}]

# Collect the endpoints first, since a later query or edit frees the paths that the search returned
set endpoints {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $input_margin] {
  if {[get_property [get_property $end startpoint] is_port] && ![get_property [get_property $end endpoint] is_port]} {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set padded 0
foreach name $endpoints {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < $::env(INPUT_HOLD_SETUP_GUARD_PS)} {
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell $::env(INPUT_HOLD_CELL) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name input_hold_$padded -net_name input_hold_net_$padded
  incr padded
}
puts "groute: $padded registers after inputs given a delay cell for hold below $input_margin ps at FF"
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
set route [finish_global_route $out/congestion_incremental.rpt]
estimate_parasitics -global_routing

# Repair hold once more after a fresh route, which gives every net new guides and so new wire estimates.
# spin-1's fresh route took a clock leaf net of data banks 6 and 7 on a longer path, 45 ps later at FF, and left
# their write data 28.5 ps short of hold after the repair on the incremental route had passed it.
if {$route eq "fresh"} {
  report_corners "groute: fresh route"
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  check_placement -verbose
  finish_global_route $out/congestion_hold.rpt
  estimate_parasitics -global_routing
}
report_stage_timing groute
report_corners "groute: repaired"
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$corner.txt
}
report_to $out/area.txt {report_design_area}
puts "groute: [exec cat $out/area.txt]"

# Fill the rows before detailed routing, since decap cells placed after it can break spacing to the wires.
# Routing full-4's placement without fill gave 24,469 violations after the first pass, against 24,476 with it.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# Save the stage, from which detailed routing starts and restarts
write_stage groute
