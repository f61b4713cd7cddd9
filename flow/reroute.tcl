# Route check and repair of tl1

source flow/common.tcl
source flow/detail.tcl
set out $::env(BUILD_DIR)/reroute
file mkdir $out

# Read the detailed route after the slew repair
open_stage slew
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# Tell whether a marker between a net and a supply reaches inside an SRAM's outline.
# The kit's SRAM abstract puts each M4 pin 24 nm from a supply shape on the same track, and a wire that ends on
# the pin gives a spacing marker there that no route can clear: full-13's two rounds took the same access point
# each time while the router's whole-die passes churned. Sign-off's drc item lists these places.
proc supply_marker_in_macro {names x0 y0 x1 y1} {
  set supply 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      set supply 1
    }
  }
  if {!$supply} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x1 * $dbu > [$box xMin] && $x0 * $dbu < [$box xMax] && $y1 * $dbu > [$box yMin] && $y0 * $dbu < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Check the die tile by tile with the router's own rules, and name the signal nets of each short or spacing
# marker between two nets. The router's count after its last pass covers only the places that it worked on,
# and full-8's route, at zero by that count, held an M4 spacing miss between a signal wire and a VDD via
# stack, which sign-off's routing check found. On that route the checker also gave 782 markers on one net
# alone and 101 corner and end-of-line markers between nets, none of which sign-off reported, so those are
# counted and left. The check runs in tiles, since one box over the whole die took over 26 GB.
proc check_route {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {round($::env(REROUTE_TILE_UM) * [$block getDbUnitsPerMicron])}]
  set text ""
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      set box [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]]
      file delete -force $report.tile
      drt::check_drc -box $box -output_file $report.tile -marker_name reroute
      if {[file exists $report.tile]} {
        append text [exec cat $report.tile] \n
      }
    }
  }
  file delete -force $report.tile
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set nets {}
  set acted 0
  set left 0
  set in_macros 0
  set type ""
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line match type]} {
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line match sources]} {
      continue
    }
    set names [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    if {[llength $names] < 2 || $type ni $::env(REROUTE_MARKER_TYPES)} {
      incr left
      continue
    }
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $lines [expr {$index + 1}]] \
          match x0 y0 x1 y1] && [supply_marker_in_macro $names $x0 $y0 $x1 $y1]} {
      incr in_macros
      continue
    }
    incr acted
    foreach name $names {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "reroute: $acted shorts and spacing markers between two nets, $in_macros between a pin and a supply inside an SRAM, $left other markers left"
  return [list $acted $nets]
}

lassign [check_route $out/check_1.rpt] markers nets
puts "reroute: $markers markers on the route, [dict size $nets] signal nets under them"

# Take the wires off the nets under the markers and route them again, for a few rounds
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Give the router only the rounds' passes, since route_in_detail reads its pass count from the environment
set ::env(DETAIL_ROUTE_ITERATIONS) $::env(REROUTE_ITERATIONS)
for {set round 1} {$markers > 0 && $round <= $::env(REROUTE_ROUNDS)} {incr round} {
  global_route -start_incremental
  dict for {name net} $nets {
    puts "reroute: round $round routes $name again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
  route_in_detail reroute $out/drc_$round.rpt $out/detailed_route_$round
  lassign [check_route $out/check_[expr {$round + 1}].rpt] markers nets
  puts "reroute: $markers markers after round $round, [dict size $nets] signal nets under them"
}
exec echo "markers $markers" > $out/marker_count.txt

# Keep the result with any marker left, so that the final views and sign-off show it
write_stage reroute
