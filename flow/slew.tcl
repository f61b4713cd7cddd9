# Repairs on the extracted route of tl1

source flow/common.tcl
source flow/hold.tcl
source flow/clock.tcl
source flow/clock_repair.tcl
source flow/detail.tcl
set out $::env(BUILD_DIR)/slew
file mkdir $out

# Extract the route
extract_stage route $out/tl1_route.spef

# Read the route at the slow and fast corners with its extracted wires, ahead of the constraints and again
# after them, since the port budgets count from the mean clock arrival that the SDC asks for as it is read
open_stage route {slow fast}
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_route.spef
}
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_route.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print setup and hold at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}
report_corners "slew: route"
report_clock_sinks "slew: route"
puts "slew: route has [sta::max_slew_violation_count] slew misses"
report_check_types -max_slew -violators > $out/slew_route.txt

# List the input pins over the slew target at either corner.
# The target lies a margin below the library's limit, since the nets are routed again after the split and
# full-9's extracted wires of the same net differed from global routing's by up to three times in capacitance.
# A net with many loads is held to a lower target, since its wire changes most when the block is routed again.
# spin-1's 84-load scan-enable net stood at 268.0 ps at FF on the route and at 330.1 ps after the new route.
set target [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(SLEW_REPAIR_MARGIN)) / 100.0}]
set fanout_target [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(SLEW_FANOUT_MARGIN)) / 100.0}]
set_max_transition $fanout_target [current_design]
report_check_types -max_slew -violators > $out/slew_target.txt
# Give the slew at the pin that drives a net, in ps at the worst scene, or 0 when a port drives it
proc driver_slew {net} {
  set slew 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
set loads [dict create]
set judged [dict create]
set kept 0
set fanout_nets [dict create]
foreach line [split [exec cat $out/slew_target.txt] \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line match name slew]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$slew <= $target} {
    set load_count [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    if {$load_count < $::env(SLEW_FANOUT_LOADS)} {
      continue
    }
    dict set fanout_nets $net $load_count
  }
  # Take every load of a driver over the target.
  # A hold buffer that drives an SRAM input over a long wire misses at its own output, since the SRAM's pin
  # has no slew limit, and full-14's ECO left two of them over the limit, at up to 327.6 ps.
  if {[get_property $pin direction] eq "input"} {
    set candidates [list $pin]
  } else {
    set candidates [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  }
  foreach candidate $candidates {
    # Judge each load once, since a load and its driver can both stand over the target
    set load [get_full_name $candidate]
    if {[dict exists $judged $load]} {
      continue
    }
    dict set judged $load 1
    # Leave a load between the target and the limit when a buffer would cost its setup slack. A load over the
    # limit gets its buffer all the same, since a buffer on a long wire gives back more than its delay. Left for
    # their slack, 59 loads of speed-7's route stood at up to 839 ps, and sign-off of 2d3ec9b's final database
    # read 20 pins over the limit at SS.
    # The driver's slew counts as well, since an SRAM data pin read 320 ps or less at SS on speed-8's route
    # while the hold cell that drove it read 402.7 ps at its output.
    if {[get_property $candidate slack_max] < $::env(ECO_SETUP_GUARD_PS)
        && max([get_property $candidate slew_max], [driver_slew $net]) <= $::env(SLEW_LIMIT_PS)} {
      puts "slew: $load left over the target, since a buffer would cost its setup slack"
      incr kept
      continue
    }
    dict lappend loads $net $load
  }
}

# Take the other loads of each net to be split that stand over a share of the target.
# Split alone, the loads over the target leave the rest on a driver whose wire the new route lays afresh. On
# speed-8's route net10829 had 7 of its 16 loads over 288 ps, and the 9 left on its BUFx5 went from 173.6 to
# 283.0 ps on the route to 326.4 to 407.4 ps on the new route.
set companion_floor [expr {$target * $::env(SLEW_COMPANION_PCT) / 100.0}]
set companions 0
dict for {net names} $loads {
  foreach candidate [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set load [get_full_name $candidate]
    if {[dict exists $judged $load] || [get_property $candidate slew_max] <= $companion_floor
        || [get_property $candidate slack_max] < $::env(ECO_SETUP_GUARD_PS)} {
      continue
    }
    dict set judged $load 1
    dict lappend loads $net $load
    incr companions
  }
}
puts [format "slew: %d more loads over %.1f ps taken from the same nets" $companions $companion_floor]
dict for {net load_count} $fanout_nets {
  puts [format "slew: %s with %d loads held to %.1f ps" $net $load_count $fanout_target]
}
puts "slew: [dict size $loads] nets with loads over $target ps, or over $fanout_target ps on nets of $::env(SLEW_FANOUT_LOADS) loads or more, $kept loads left for their setup slack"

# Give the place of a net's driving cell in um, or nothing when a port drives it
proc driver_place {net} {
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  return ""
}

# Give the point on the line from a driver towards a group's centre whose longer reach, back to the driver or out
# to the group's farthest load, is the shortest, so that neither wire of the split is much longer than the other
proc split_point {driver group x y} {
  lassign $driver driver_x driver_y
  set best ""
  for {set step 10} {$step <= 20} {incr step} {
    set point_x [expr {$driver_x + ($x - $driver_x) * $step / 20.0}]
    set point_y [expr {$driver_y + ($y - $driver_y) * $step / 20.0}]
    set reach [expr {abs($point_x - $driver_x) + abs($point_y - $driver_y)}]
    foreach load $group {
      set reach [expr {max($reach, abs([lindex $load 0] - $point_x) + abs([lindex $load 1] - $point_y))}]
    }
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen [list $point_x $point_y]
    }
  }
  return $chosen
}

# Split each net: a new buffer between the driver and the centre of each group of loads over the target drives
# that group.
# The fill comes out first, since the rows around the loads are full of it.
global_route -start_incremental
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set added 0
dict for {net names} $loads {
  # Place a macro's load at its pin, since the macro's origin lies up to 42 um away
  set points [lmap name $names {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name
  }]
  lassign [lindex $points 0] first_x first_y
  foreach group [cluster_points $points $first_x $first_y $::env(SLEW_GROUP_SPAN_UM)] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set driver [driver_place $net]
    if {[llength $driver]} {
      lassign [split_point $driver $group $x $y] x y
    }
    insert_buffer -buffer_cell $::env(SLEW_BUFFER) -load_pins [get_pins [lmap point $group {lindex $point 2}]] \
      -location [list $x $y] -buffer_name slew_split_$added -net_name slew_split_net_$added
    puts [format "slew: %s split, %d loads to slew_split_%d at (%.1f, %.1f) um" $net [llength $group] $added $x $y]
    incr added
  }
}

# Move the port registers that arrive late beyond the window up the clock tree
set window [expr {[get_property [get_clocks clk] period] * $::env(PORT_SKEW_WINDOW_PCT) / 100.0}]
set advanced [advance_late_port_registers $window]
puts "slew: $advanced port registers moved up the clock tree"

# Split the clock leaves whose far sinks are over the clock slew target
set clock_splits [split_slow_clock_leaves $::env(CLOCK_SLEW_TARGET_PS)]
puts "slew: $clock_splits clock leaves split"

# Repair hold on the extracted wires, away from the inputs, so that its delay cells are routed with the rest.
# The global route stage repairs hold on estimated wires, and speed-7's route read a scan path into crossbar
# slice 5 at -15.5 ps at FF, which the ECO's swaps cannot mend when the launching register has little setup slack.
set hold_cells [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
unset_dont_use $hold_cells
hold_input_nets 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
hold_input_nets 1
set_dont_use $hold_cells
report_corners "slew: hold repaired"

# Legalize the new buffers with every other cell locked, and fill the rows again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# Take the wires off every net and route the whole block again on the kept guides.
# A detailed route over the old wires stalled at about 700 M1 and M2 spacing violations all over the die on
# eco-2 and full-9, whatever the change, while a route from the guides converges as the route stage's does.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "slew: $added buffers added, the wires of $unrouted nets taken off"
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
finish_global_route $out/congestion.rpt
route_in_detail slew $out/drc.rpt $out/detailed_route
set violations [detailed_route_num_drvs]
puts "slew: $violations violations after routing again"
exec echo "detailed routing violations $violations" > $out/drc_count.txt
exec echo "slew buffers $added" > $out/buffer_count.txt

report_vt_mix slew
write_stage slew

# Extract the new route and report what the repairs left, with the constraints read again over the wires
extract_stage slew $out/tl1_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_slew.spef
}
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_slew.spef
}
report_corners "slew: new route"
set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_rerouted.txt
puts "slew: new route has [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_clock_sinks "slew: new route"
