# Tap load cost at SS

# Time release 1.1's routed database with its own parasitics, then again with the load that each tapped net
# gains, and give the setup slack lost through each tapped register. A metal-only change cannot resize a
# driver to win it back, so a path that the loads push below zero stops the ECO here.
# A net's branch counts its new pins' capacitance and 0.173 fF per um of wire, the kit's signal estimate, over
# the half perimeter of the new pins and the net's existing pin nearest them. The load sits at the driver.

source flow/common.tcl
set out $::env(ECO_DIR)
read_views slow
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_ff_per_um 0.173

# Give the worst setup slack, in ps, of the paths through a pin
proc slack_through {pin} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "measure: no timed path through $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Read the taps that the edit chose
set taps {}
set listing [open $out/eco_nets.txt]
foreach line [split [read $listing] \n] {
  if {[lindex $line 0] eq "tapped"} {
    lappend taps [lindex $line 1] [lrange $line 2 end]
  }
}
close $listing
if {[llength $taps] == 0} {
  error "measure: $out/eco_nets.txt lists no tapped net"
}

# Sum each tapped net's added load
set loads [open $out/tap_loads.txt w]
set rows {}
foreach {name pins} $taps {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "measure: net $name has no driver"
  }
  set added 0.0
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [pin_point [$inst findITerm $pin_name]] x y
    lappend xs $x
    lappend ys $y
    set lib_pin [get_lib_pins [[$inst getMaster] getName]/$pin_name]
    set added [expr {$added + [get_property $lib_pin capacitance]}]
  }
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set anchor ""
  set nearest Inf
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set anchor [list $x $y]
    }
  }
  lappend xs [lindex $anchor 0]
  lappend ys [lindex $anchor 1]
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set added [expr {$added + $wire_ff_per_um * $length}]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  puts $loads [format "%s %s:%s %.3f" $name [[$driver getInst] getName] [[$driver getMTerm] getName] $added]
  lappend rows $name $driver_name $added
}
close $loads

# Time before and after
set before [dict create]
foreach {name driver added} $rows {
  dict set before $name [slack_through $driver]
}
set worst_before [expr {[sta::worst_slack_cmd max] * 1e12}]
exec python3 eco/tap_load.py $::env(ECO_SPEF) $out/tap_loads.txt $out/tap_loads.spef >@ stdout
read_spef $out/tap_loads.spef
set worst_after [expr {[sta::worst_slack_cmd max] * 1e12}]

set report [open $out/load_cost.txt w]
puts $report [format "%-12s %-48s %9s %11s %10s %8s" net driver added_fF before_ps after_ps cost_ps]
set below {}
foreach {name driver added} $rows {
  set after [slack_through $driver]
  set was [dict get $before $name]
  puts $report [format "%-12s %-48s %9.2f %11.1f %10.1f %8.1f" $name $driver $added $was $after [expr {$was - $after}]]
  if {$after < 0} {
    lappend below $driver
  }
}
puts $report [format "block worst setup slack at SS %.1f ps before, %.1f ps with the taps' loads" $worst_before $worst_after]
close $report
puts [exec cat $out/load_cost.txt]
file delete $out/tap_loads.spef
if {[llength $below]} {
  error "measure: the taps' loads leave negative slack through [join $below {, }]"
}
puts "measure: every tapped path keeps positive slack at SS"
