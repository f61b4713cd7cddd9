# Slew repair by buffers on the routed database

# Split each net that still breaks a slew limit after the swaps: a new buffer at the centre of the loads
# over the limit drives them, and only that net and the new one are routed again. The swaps cannot mend a
# net whose driver is already the strongest SLVT buffer, such as full-9's scan_en branch, where a BUFx24
# drove 28 enables and the far ones saw 352 ps. The rest of the layout keeps its cells, fill and wires,
# since eco-2, which took out all fill and placed it again with decap cells, left the router 614 M1
# spacing violations that no pass could mend.
set report $out/slew_left.txt
report_check_types -max_slew -violators > $report
set loads [dict create]
foreach line [split [exec cat $report] \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line match name]} {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_GUARD_PS)} {
      puts "eco: $name left over its slew limit, since a buffer would cost its setup slack"
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
}
puts "eco: [dict size $loads] nets still break a slew limit"
if {![dict size $loads]} {
  return
}

# Clear the fill from a row span around a place, so that the legalizer finds room there
proc clear_fill {x y width} {
  set block [ord::get_db_block]
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $width && [$box xMin] < $x + $width && [$box yMax] > $y - 540 && [$box yMin] < $y + 540} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  return $cleared
}

global_route -start_incremental
lassign [netlist_state] cells_before nets_before
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] getWidth]
set added 0
dict for {net names} $loads {
  set x 0
  set y 0
  foreach name $names {
    lassign [[sta::sta_to_db_inst [[get_pins $name] instance]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $names]}]
  set y [expr {$y / [llength $names]}]
  set cleared [clear_fill $x $y [expr {2 * $width}]]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew_$added -net_name eco_slew_net_$added
  puts [format "eco: %s split, %d loads to eco_slew_%d at (%.1f, %.1f) um, %d fillers cleared" $net [llength $names] \
    $added [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cleared]
  incr added
}

# Legalize the new buffers among the others, which are locked for the step, then fill the rest with plain fillers
legalize_changed $cells_before
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

# Take the wires off the nets whose pins changed, and route them again
lassign [netlist_state] cells nets
set touched 0
dict for {name pins} $nets {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $added slew buffers added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
route_in_detail eco $out/drc.rpt $out/detailed_route
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after routing the slew buffers"
exec echo "detailed routing violations $violations" > $out/drc_count.txt
