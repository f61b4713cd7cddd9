# Timing ECO by threshold-voltage swaps

# The SLVT, LVT and RVT twins of a cell share their footprint and pins and differ only in the implant layers, so
# swapping one for another leaves every wire as the router laid it and needs no reroute.
lassign [netlist_state] cells_before nets_before

# Give a cell's twin at another threshold voltage, or nothing when the library has none.
# A hold swap asks for the next slower twin, SLVT to LVT or LVT to RVT, and never one that the recovery
# stage keeps out for its fast-corner arcs.
proc vt_twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master match stem current]} {
    return ""
  }
  if {$flavor eq "slower"} {
    set flavor [dict get {SL L L R R ""} $current]
  }
  if {$flavor eq "" || $current eq $flavor} {
    return ""
  }
  foreach pattern $::env(RECOVER_KEEP_MASTERS) {
    if {[string match $pattern ${stem}${flavor}]} {
      return ""
    }
  }
  set twin [get_lib_cells -quiet */${stem}${flavor}]
  return [expr {[llength $twin] ? "${stem}${flavor}" : ""}]
}

# Give the driver pins along the worst path to each endpoint under a slack in some scenes, the clock network's
# left out. A path's pins include its launch clock's buffers and gates, and spin-1's hold swaps took the whole
# axi_clk tree to RVT, which left hold at SS 6.6 ps short. The names are collected first, since a slack query
# frees the paths that the search returned.
proc path_drivers {delay scenes slack} {
  set drivers {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $slack] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
          lappend drivers [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

# Give the driver pins of the nets that break a slew limit in any scene
proc slew_drivers {} {
  set report [file join $::out slew_violators.txt]
  report_check_types -max_slew -violators > $report
  set drivers {}
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line match name]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Swap the cells of a list of driver pins to their twins at a threshold voltage, in rounds until none is left.
# A slower twin must keep the setup guard, and a faster SLVT twin the hold margin and its guard. Every swap
# of a round is chosen before any is made, so that each guard reads the timing of one netlist. The swaps are
# made in the database and the wires annotated again, since an in-place swap left the timer's parasitics
# stale (a 1 ns setup miss that a fresh read of the same netlist did not show).
proc swap_rounds {label flavor passes finder} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swaps {}
    foreach name [{*}$finder] {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || [$inst isFixed]} {
        continue
      }
      set twin [vt_twin [[$inst getMaster] getName] $flavor]
      if {$twin eq ""} {
        continue
      }
      if {$flavor eq "slower"} {
        set kept [expr {[get_property [get_pins $name] slack_max] >= $::env(ECO_SETUP_GUARD_PS)}]
      } else {
        set kept [expr {[get_property [get_pins $name] slack_min] >= $::env(ECO_HOLD_MARGIN_PS) + $::env(ECO_SPEED_HOLD_GUARD_PS)}]
      }
      if {$kept} {
        lappend swaps [$inst getName] $twin
      }
    }
    puts "eco: $label pass $pass swaps [expr {[llength $swaps] / 2}] cells to [dict get {slower {a slower twin} SL SLVT} $flavor]"
    if {![llength $swaps]} {
      break
    }
    foreach {name twin} $swaps {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
    }
    annotate_wires
    incr total [expr {[llength $swaps] / 2}]
  }
  return $total
}

# Slow the cells of each path that misses hold by the margin at FF, in either mode.
# repair_timing mends hold only with new buffers, which would need a reroute.
set hold_swaps [swap_rounds hold slower 4 [list path_drivers min {fast fast_ideal shift_fast} $::env(ECO_HOLD_MARGIN_PS)]]
report_scenes "eco: hold swapped"

# Speed up the cells of each path that misses setup at SS.
# repair_timing's own threshold-voltage move crashed on full-9's routed database, in the global router's
# callback on the swapped cell.
set setup_swaps [swap_rounds setup SL 4 [list path_drivers max slow $::env(SETUP_MARGIN_PS)]]
report_scenes "eco: setup swapped"

# Speed up the drivers of slew misses.
# A faster twin drives the same wire with a sharper edge, which is the one slew repair that keeps the wires.
set slew_swaps [swap_rounds slew SL 2 slew_drivers]
report_scenes "eco: repaired"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_repaired.txt
foreach name [sta::scenes] {
  report_checks -scenes $name -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$name.txt
}

set swaps [check_swaps_only $cells_before $nets_before]
puts "eco: $swaps cells swapped ($hold_swaps for hold, $setup_swaps for setup, $slew_swaps for slew), no cell added or moved, every wire kept"
exec echo "swapped cells $swaps" > $out/swap_count.txt
