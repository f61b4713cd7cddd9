# Timing ECO on the routed tl1

source flow/common.tcl
source flow/clock.tcl
set out $::env(BUILD_DIR)/eco
file mkdir $out

# Read the routed database at the slow and fast corners
open_stage route {slow fast}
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
set block [ord::get_db_block]

# Print setup and hold at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/tl1_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_routed.spef
}
report_corners "eco: routed"

# Note each cell's master and place, so that the nets of new, resized and moved cells can be found after repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, with the fill taken out to give the new cells room
remove_fillers
global_route -start_incremental
set rewired [buffer_macro_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose

# Take the wires off every net that touches a new, resized or moved cell, so that the router lays them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rewired {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Fill the rows again, then route the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
detailed_route -output_drc $out/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
exec echo "detailed routing violations $violations" > $out/drc_count.txt

report_vt_mix eco
write_stage eco
