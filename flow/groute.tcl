# Global routing of tl1

source flow/common.tcl
source flow/hold.tcl
set out $::env(BUILD_DIR)/groute
file mkdir $out

# Read the clock tree stage at the slow and fast corners
set_mode func
open_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]

# Time hold at FF without input drivers too, since the parent may drive a pin with a stronger cell than the
# SDC's BUFx2. full-18's model check, without drivers, found l2_fill_data[319] 8.58 ps short of hold at FF.
# The scene comes before the wire settings, as in the ECO stage.
set ideal_sdc [define_ideal_driver_scene $out]
read_ideal_driver_constraints $ideal_sdc
sta::set_cmd_scene [sta::find_scene slow]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Print setup and hold at each corner
proc report_corners {label} {
  foreach corner {slow fast fast_ideal} {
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
report_corners "groute: global, constraints read before the wires"

# Read the constraints again over the estimated wires, as sign-off reads them over its extracted ones. The port
# budgets count from the register nearest the mean clock arrival, which the SDC chooses as it is read. Chosen
# before the wires, it was u_fill.staging_data[410] in the trial at 800 ps, 77 ps after the mean at SS on the
# global route, which took that much from every input's setup and gave it to every output.
set_mode func
sta::set_cmd_scene [sta::find_scene slow]
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
read_ideal_driver_constraints $ideal_sdc
sta::set_cmd_scene [sta::find_scene slow]
estimate_parasitics -global_routing
report_corners "groute: global"

# Repair what the routed wires show, and route the changed nets again.
# Repair slew and capacitance with a margin, since full-7's extracted wires left 231 slew misses at SS that
# placement's estimates had passed. The delay cells stay out until hold repair, or repair_design takes them
# as repeaters.
# Setup repair removes no buffers: at 800 ps its first buffer removal stopped the incremental route with
# GRT-0229 (edge usage 65535, an underflow) in the trial and in a repeat, and without removal it reached the
# same slack.
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
puts "groute: [hold_input_nets 0] nets after the data inputs kept out of hold repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
hold_input_nets 1
report_corners "groute: hold repaired"

# Put a delay cell in front of each register that an input reaches with little hold slack at FF, with or
# without the input driver. Sign-off times FF alone, so its reference register for the input budgets lies nearer
# the FF mean than the one that this timer chooses over both corners, and full-7's l2_fill_data[171] lost 6 ps
# to that and 9 ps to extraction, from +15 ps here to -0.1 ps at sign-off, with only an input buffer on the path.
set input_margin [expr {$::env(HOLD_MARGIN_PS) + $::env(INPUT_HOLD_ALLOWANCE_PS)}]
pad_input_hold $input_margin
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
finish_global_route $out/congestion_padded.rpt
estimate_parasitics -global_routing
report_corners "groute: padded"

# Repair setup and slew again on the padded placement, then hold away from the inputs.
# Legalizing the padding cells moved cells up to 47.1 um in speed-5, and with no repair after it the stage
# ended 185 ps below its setup repair, through a crossbar register driving 21.6 fF and a hold cell on an SRAM
# write data net driving 22.2 fF with a 429 ps slew.
set hold_cells [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
set_dont_use $hold_cells
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
unset_dont_use $hold_cells
hold_input_nets 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
hold_input_nets 1
report_corners "groute: repaired after the padding"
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
  hold_input_nets 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  hold_input_nets 1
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
