# Clock repairs on the routed wires

# Give the clock pins of the registers and clock gates, with their slew in the session's time unit at the
# worst scene, slowest first
proc clock_sink_slews {} {
  set slews {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Map the name of each port register to its instance, as sign-off's functional mode sees them. The flow frees
# scan_en, whose fanout reaches every scan flip-flop, so it and scan_mode, which the mode holds at 0 as well,
# are left out.
proc functional_port_registers {} {
  return [port_registers {scan_en scan_mode}]
}

# Give each port register's clock arrival at the slow corner less the mean of clk's registers, in the session's
# time unit, latest first
proc port_register_offsets {} {
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  dict for {name inst} [functional_port_registers] {
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/CLK"] vertices] 0] rise]
    if {[dict exists $arrival clk slow]} {
      lappend offsets [list $name [expr {[sta::time_sta_ui [dict get $arrival clk slow]] - $mean}]]
    }
  }
  return [lsort -real -decreasing -index 1 $offsets]
}

# Print the clock pins over the slew target and the port registers outside the window around the mean arrival
proc report_clock_sinks {label} {
  set over [lmap item [clock_sink_slews] {expr {[lindex $item 1] > $::env(CLOCK_SLEW_TARGET_PS) ? $item : [continue]}}]
  set window [expr {[get_property [get_clocks clk] period] * $::env(PORT_SKEW_WINDOW_PCT) / 100.0}]
  set outside [lmap item [port_register_offsets] {expr {abs([lindex $item 1]) > $window ? $item : [continue]}}]
  puts [format "%s: %d clock pins over %.1f ps at SS, %d port registers more than %.1f ps from the mean" $label \
    [llength $over] $::env(CLOCK_SLEW_TARGET_PS) [llength $outside] $window]
  foreach item [lrange [concat $over $outside] 0 19] {
    puts [format "%s:   %s %.1f ps" $label {*}$item]
  }
}

# Give the register clock pins over a slew target at SS a leaf buffer of their own, placed at their centre and
# driven from the net above their leaf's driver, so that they keep their depth in the tree. On speed-7's route
# two registers of crossbar slice 15 stood 20 to 26 um from their leaf buffer, with the leaf's other five sinks
# within 8 um of it, and their clock pins read 93.3 ps at SS. A leaf whose every sink is over the target is
# left and reported. Clock gates are left too: in speed-7 the buffer for the gates of crossbar slice 15 and a fill
# staging cluster hung on a trunk net above many leaves and doubled its wire, from 30.3 fF to 59.7 fF.
proc split_slow_clock_leaves {target_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach item [clock_sink_slews] {
    lassign $item name slew
    if {$slew <= $target_ps} {
      break
    }
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set added 0
  dict for {leaf names} $groups {
    set net [sta::sta_to_db_net [get_nets $leaf]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "clock: $leaf has [llength $names] pins over $target_ps ps, left, since no buffer drives it"
      continue
    }
    if {[llength $names] >= [llength [leaf_sinks $net]]} {
      puts "clock: $leaf has every sink over $target_ps ps, left"
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set points [lmap name $names {[sta::sta_to_db_inst [[get_pins $name] instance]] getLocation}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins [get_pins $names] \
      -location [list $x $y] -buffer_name clock_split_$added -net_name clock_split_net_$added
    set split [[sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $names 0]]]] getFirstOutput]
    set input [[$split getInst] findITerm A]
    $input disconnect
    $input connect $parent
    [$split getNet] setSigType CLOCK
    incr added
    puts [format "clock: %d pins of %s over %.1f ps moved to %s at (%.1f, %.1f) um, driven from %s" [llength $names] \
      $leaf $target_ps [[$split getInst] getName] $x $y [$parent getName]]
  }
  return $added
}

# Move the clock pin of each port register that arrives later than the window after the mean at SS onto the net
# above its leaf buffer, one stage earlier. On speed-7's route u_xbar.g_slice[6].slice_words[28], the last
# register of scan chain 13 before scan_out[13], arrived 44.0 ps after the mean behind crossbar slice 6's gate,
# whose own clock comes through a delay buffer, so moving the gate did not help. A register whose data input has
# less setup slack than it would lose is left and reported, since the fill input registers' late clock is what
# gives their inputs time.
proc advance_late_port_registers {window_ps} {
  set moved 0
  foreach item [port_register_offsets] {
    lassign $item name late
    if {$late <= $window_ps} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "clock: %s %.1f ps after the mean, left, since no buffer drives its leaf" $name $late]
      continue
    }
    set slack [get_property [sta::find_pin "$name/D"] slack_max]
    if {$slack < $late} {
      puts [format "clock: %s %.1f ps after the mean, left, since its data input has %.1f ps of setup slack" \
        $name $late $slack]
      continue
    }
    set leaf [$clock_pin getNet]
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
    puts [format "clock: %s %.1f ps after the mean, clock pin moved from %s to %s" $name $late \
      [$leaf getName] [$parent getName]]
  }
  return $moved
}
