# Timing ECO with new cells and a reroute

# Take the fill out to give new cells room, then note the netlist, so that the repair's changes can be found
remove_fillers
lassign [netlist_state] cells_before nets_before

# Repair slew, capacitance and fanout, then setup, then hold in every scene
global_route -start_incremental
buffer_macro_clocks
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# Free the delay cells for hold repair only, since repair_design took them as repeaters when they were free
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
report_scenes "eco: repaired"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_repaired.txt
foreach name [sta::scenes] {
  report_checks -scenes $name -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$name.txt
}

# Legalize the new and resized cells among the others, which are locked for the step
legalize_changed $cells_before
check_placement -verbose

# Take the wires off every net whose pins changed or that touches a new, resized or moved cell, so that the
# router lays them again
lassign [netlist_state] cells nets
set counts [dict create added 0 removed 0 resized 0 moved 0]
set changed {}
dict for {name state} $cells {
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    dict incr counts resized
  } elseif {[lindex [dict get $cells_before $name] 1] ne [lindex $state 1]} {
    dict incr counts moved
  } else {
    continue
  }
  lappend changed $name
}
dict for {name state} $cells_before {
  if {![dict exists $cells $name]} {
    dict incr counts removed
  }
}
set touched [dict create]
dict for {name pins} $nets {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Fill the rows again before detailed routing, as the global routing stage does, with the plain RVT fillers too.
# The placer gives a gap the implant of its left neighbour, and after the recovery's swaps speed-8's ECO stopped
# on DPL-0050 with no RVT filler in the list.
filler_placement [lsort -unique [concat $::env(FILL_CELLS) $::env(FINAL_FILL_CELLS)]]
check_placement -verbose
check_supplies

# Route the changed nets in detail
route_in_detail eco $out/drc.rpt $out/detailed_route
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"

# Repair antennas and route what the repair changed, for a few rounds
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file $out/antennas_$round.rpt]
  puts "eco: antenna round $round, $antennas nets violate"
  if {$antennas == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $out/drc_antenna_$round.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after antenna round $round"
}
exec echo "detailed routing violations $violations" > $out/drc_count.txt
