# Timing ECO by threshold-voltage swaps

# The LVT and SLVT twins of a cell share their footprint and pins and differ only in the implant layers, so
# swapping one for the other leaves every wire as the router laid it and needs no reroute.
lassign [netlist_state] cells_before nets_before

# Give a cell's twin at another threshold voltage, or nothing when the library has none
proc vt_twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master match stem current] || $current eq $flavor} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}${flavor}]
  return [expr {[llength $twin] ? "${stem}${flavor}" : ""}]
}

# Slow the cells of each path that misses hold, one threshold step, where setup keeps its guard.
# repair_timing mends hold only with new buffers, which would need a reroute.
set hold_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {

  # Collect the drivers first, since a slack query frees the paths that the search returned
  set drivers {}
  foreach scene {fast shift_fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name $pin]
        }
      }
    }
  }

  # Choose every swap before making any, so that each setup guard reads the timing of one netlist
  set swaps {}
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set twin [vt_twin [[$inst getMaster] getName] L]
    if {$twin ne "" && [get_property [get_pins $name] slack_max] >= $::env(ECO_SETUP_GUARD_PS)} {
      lappend swaps [$inst getName] $twin
    }
  }
  puts "eco: hold pass $pass swaps [expr {[llength $swaps] / 2}] cells to LVT"
  if {![llength $swaps]} {
    break
  }

  # Swap in the database and annotate the wires again, since an in-place swap left the timer's
  # parasitics stale (a 1 ns setup miss that a fresh read of the same netlist did not show)
  foreach {name twin} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
  }
  annotate_wires
  incr hold_swaps [expr {[llength $swaps] / 2}]
}
report_scenes "eco: hold swapped"

# Speed up the cells of each path that misses setup at SS one threshold step, where hold keeps its margin and
# a guard. repair_timing's own threshold-voltage move crashed on full-9's routed database, in the global
# router's callback on the swapped cell, so the swaps are made here as for hold.
set setup_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_MARGIN_PS)] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  set swaps {}
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set twin [vt_twin [[$inst getMaster] getName] SL]
    if {$twin ne "" && [get_property [get_pins $name] slack_min] >= $::env(ECO_HOLD_MARGIN_PS) + $::env(ECO_SPEED_HOLD_GUARD_PS)} {
      lappend swaps [$inst getName] $twin
    }
  }
  puts "eco: setup pass $pass swaps [expr {[llength $swaps] / 2}] cells to SLVT"
  if {![llength $swaps]} {
    break
  }
  foreach {name twin} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
  }
  annotate_wires
  incr setup_swaps [expr {[llength $swaps] / 2}]
}

report_scenes "eco: setup swapped"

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

# Speed up the drivers of slew misses one threshold step, where hold keeps its margin and a guard.
# A faster twin drives the same wire with a sharper edge, which is the one slew repair that keeps the wires.
set slew_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set swaps {}
  foreach name [slew_drivers] {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set twin [vt_twin [[$inst getMaster] getName] SL]
    if {$twin ne "" && [get_property [get_pins $name] slack_min] >= $::env(ECO_HOLD_MARGIN_PS) + $::env(ECO_SPEED_HOLD_GUARD_PS)} {
      lappend swaps [$inst getName] $twin
    }
  }
  puts "eco: slew pass $pass swaps [expr {[llength $swaps] / 2}] drivers to SLVT"
  if {![llength $swaps]} {
    break
  }
  foreach {name twin} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
  }
  annotate_wires
  incr slew_swaps [expr {[llength $swaps] / 2}]
}
report_scenes "eco: repaired"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_repaired.txt
foreach name [sta::scenes] {
  report_checks -scenes $name -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$name.txt
}

set swaps [check_swaps_only $cells_before $nets_before]
puts "eco: $swaps cells swapped ($hold_swaps for hold, $setup_swaps for setup, $slew_swaps for slew), no cell added or moved, every wire kept"
exec echo "swapped cells $swaps" > $out/swap_count.txt
