# SRAM clock buffers

# Name the clock port above a clock net, or nothing when a clock gate lies between
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# List the places of the buffers that drive the leaf nets of a clock that pass no clock gate
proc ungated_leaves {clock} {
  set roots {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $roots $net]} {
      dict set roots $net [ungated_root $net]
      if {[dict get $roots $net] eq $clock && [llength [$net getBTerms]] == 0} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        lappend leaves [list $x $y $net]
      }
    }
  }
  return $leaves
}

# List a clock net's sinks, leaving out its driver, the tree builder's dummy loads and the spare flip-flops
proc leaf_sinks {net} {
  set sinks {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$iterm eq $driver || ($output ne "NULL" && [$output getNet] eq "NULL")
        || [string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Give the leaf, from a list of {x y net}, whose driver lies nearest to a place, and the distance to it.
# A leaf that drives flip-flops alone, besides the tree builder's dummy loads, is taken when its driver lies
# within the reach, since load on a leaf that drives clock gates or delay buffers makes every register under
# them late.
proc nearest_leaf {leaves x y {reach 0} {avoid {}}} {
  set best ""
  set best_registers ""
  foreach candidate $leaves {
    lassign $candidate leaf_x leaf_y net
    if {$net in $avoid} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
    if {$distance <= $reach && ($best_registers eq "" || $distance < $best_registers)} {
      set driver [$net getFirstOutput]
      set registers 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        set dummy [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
        if {$iterm ne $driver && !$dummy && ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
          set registers 0
          break
        }
      }
      if {$registers} {
        set best_registers $distance
        set register_leaf $net
      }
    }
  }
  return [expr {$best_registers eq "" ? [list $leaf $best] : [list $register_leaf $best_registers]}]
}

# Give the site in a reserved box nearest to a clock pin, in the pin's row, as {x y orient blockage}, or nothing.
# The floorplan reserves the boxes beside the pins as hard blockages that hold no cell. The site stands twice
# the detailed placement padding inside the box, since the legalizer's check counts the padding of both the
# buffer and a fixed neighbour such as a row's end cap.
proc reserved_clock_site {pin_x pin_y width} {
  set block [ord::get_db_block]
  set best ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] > $pin_y || [$box yMax] <= $pin_y || [$box getDX] < $width} {
      continue
    }
    set distance [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
    if {$best ne "" && $distance >= $best} {
      continue
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] <= $pin_y && [$row_box yMax] > $pin_y && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set pad [expr {2 * $::env(DETAIL_PADDING) * [[$row getSite] getWidth]}]
        set x [expr {$pin_x < [$box xMin] + [$box getDX] / 2 ? [$box xMin] + $pad : [$box xMax] - $width - $pad}]
        set best $distance
        set found [list $x [$row_box yMin] [$row getOrient] $blockage]
        break
      }
    }
  }
  return [expr {$best eq "" ? "" : $found}]
}

# Take a cell's footprint out of a blockage, leaving the rest of it blocked
proc carve_blockage {blockage x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  odb::dbBlockage_destroy $blockage
  foreach piece [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] [list $bx0 $y0 $x0 $y1] [list $x1 $y0 $bx1 $y1]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      odb::dbBlockage_create $block $px0 $py0 $px1 $py1
    }
  }
}

# Give the clock gate that drives a macro's clock pin, or nothing
proc macro_clock_gate {inst} {
  set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Give the pin that takes a macro's clock from the tree, the clock gate's clock pin where a gate drives the macro
proc macro_clock_input {inst} {
  set gate [macro_clock_gate $inst]
  return [expr {$gate eq "" ? [$inst findITerm $::env(MACRO_CLOCK_PIN)] : [$gate findITerm CLK]}]
}

# Drive each SRAM clock pin from a buffer of its own on the ungated leaf of clk whose driver is nearest.
# The buffer stands fixed in the site that the floorplan reserved beside the pin, and one that stands off the
# band takes its input from a feed buffer at the band's edge. A database without reserved sites gets the
# buffer off the macro edge that faces the band, where the pin's wire runs about 45 um.
# Taking the nearest sink instead of the nearest driver hung two buffers 90 um from their leaf's driver once
# the clock gates were split. A data bank's clock gate, which the floorplan fixed in the bank's site, takes the
# buffer's place and is hung in the same way by its clock pin.
# Return the nets whose sinks changed, so that a routed database can route them again.
proc buffer_macro_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set leaves [ungated_leaves clk]

  # Keep the SRAM clocks off the leaves that drive a lone port register.
  # spin-1 hung the feed buffer of banks 14 and 15 on the leaf of u_xbar.tex_valid, 115 um from its branch
  # buffer. The leaf buffer then took 117.5 ps, and advance_port_leaves, which moves only a leaf that drives its
  # register alone, left the register 80.2 ps after the port registers' mean at SS.
  set port_leaves {}
  dict for {name register} [port_registers] {
    set leaf [[$register findITerm CLK] getNet]
    if {$leaf ne "NULL" && [llength [leaf_sinks $leaf]] == 1} {
      lappend port_leaves $leaf
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Route each buffer's net at double spacing on M3 to M7, at the kit's own widths.
  # The kit's extraction rules give each layer one resistance whatever the width, so full-4's double width
  # left the slew of the 45 um wires at 75.0 to 83.3 ps and drew rectangle-only markers at the M4 pins.
  if {[$block findNonDefaultRule sram_clock] eq "NULL"} {
    create_ndr -name sram_clock -width {M3:M7 *1} -spacing {M3:M7 *2}
  }
  set changed {}
  set feeds {}
  foreach inst $macros {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]

    # Leave a pin that already has its buffer, or whose clock gate is already hung on the tree
    set gate [macro_clock_gate $inst]
    set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [[$pin getNet] getFirstOutput]}]
    if {$driver ne "NULL" && [string match *_clock_buffer [[$driver getInst] getName]]} {
      continue
    }
    if {$gate ne "" && [[$gate findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Find the place just off the macro edge that faces the band, in line with the pin
    set gap [expr {round($::env(MACRO_CLOCK_BUFFER_GAP) * $dbu)}]
    if {$pin_y > $centre_y} {
      set edge_y [expr {[$box yMin] - $gap}]
    } else {
      set edge_y [expr {[$box yMax] + $gap}]
    }
    set edge_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $gap : $pin_x + $gap}]

    # Take the gate's fixed place, or the reserved site beside the pin, or else the place at the band's edge
    if {$gate ne ""} {
      lassign [$gate getLocation] x y
      set site [list $x $y [$gate getOrient] ""]
    } else {
      set site [reserved_clock_site $pin_x $pin_y [$master getWidth]]
      if {$site ne ""} {
        lassign $site x y orient blockage
        carve_blockage $blockage $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
      } else {
        lassign [list $edge_x $edge_y] x y
      }
    }

    # Feed a buffer or gate that stands far from every leaf from a feed buffer at the band's edge, shared by the
    # two banks of a pin channel. Hanging the far buffers straight on their leaves put 35 to 74 um of wire on
    # leaves that drive clock gates, and the registers under two of those gates, the latest of the tree,
    # arrived 13 ps later still.
    set reach [expr {$::env(MACRO_CLOCK_FEED_DISTANCE) * $dbu}]
    lassign [nearest_leaf $leaves $x $y 0 $port_leaves] leaf best
    set feed ""
    if {$site ne "" && $best > $reach} {
      set feed [list $edge_x $edge_y]
      lassign [nearest_leaf $leaves $edge_x $edge_y [expr {2 * $reach}] $port_leaves] leaf best
      dict for {feeder place} $feeds {
        if {abs([lindex $place 0] - $edge_x) + abs([lindex $place 1] - $edge_y) <= $reach} {
          set feed $feeder
          set leaf [[$feeder findITerm A] getNet]
          lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
          set best [expr {abs($leaf_x - [lindex $place 0]) + abs($leaf_y - [lindex $place 1])}]
          break
        }
      }
    }
    set name [string map {. _ [ {} ] {} \\ {}} [$inst getName]]
    if {$gate ne ""} {
      set buffer $gate
      set buffer_input [$gate findITerm CLK]
      set net [$pin getNet]
    } else {
      set old [$pin getNet]
      if {$old ne "NULL"} {
        lappend changed $old
        $pin disconnect
      }
      set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
      set buffer_input [$buffer findITerm A]
      if {$site ne ""} {
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
      } else {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$buffer findITerm Y] connect $net
      $pin connect $net
    }
    $net setSigType CLOCK
    assign_ndr -ndr sram_clock -net [$net getName]
    lappend changed $leaf $net

    # Drive the buffer from the leaf, or from a new or shared feed buffer on the leaf
    set input $leaf
    if {[llength $feed] == 2} {
      set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_FEED_BUFFER)] ${name}_clock_feed]
      $feeder setLocation {*}$feed
      $feeder setPlacementStatus PLACED
      dict set feeds $feeder $feed
      set input [odb::dbNet_create $block ${name}_clock_fed]
      $input setSigType CLOCK
      [$feeder findITerm A] connect $leaf
      [$feeder findITerm Y] connect $input
      assign_ndr -ndr sram_clock -net [$input getName]
      lappend changed $input
    } elseif {$feed ne ""} {
      set input [[$feed findITerm Y] getNet]
      lappend changed $input
    }
    $buffer_input connect $input
    puts [format "clock: %s/%s driven by %s (%s) from %s%s, %.1f um away, %s %.1f um from the pin" [$inst getName] \
      $::env(MACRO_CLOCK_PIN) [$buffer getName] [[$buffer getMaster] getName] [$leaf getName] \
      [expr {$feed eq "" ? "" : " through a feed buffer"}] [expr {$best / double($dbu)}] \
      [expr {$site eq "" ? "placed" : "fixed"}] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  }
  return [lsort -unique $changed]
}

# Give the worst slack in ps of the paths to some pins in a scene, or nothing when no path reaches them
proc worst_slack_to {delay scene pins} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pins -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
}

# Tabulate each SRAM clock pin: its driver, the rise arrival and slew at SS and FF, the worst hold into its
# address pins at FF, and for a clock gate the setup at SS and the hold at FF of its enable. Fail on a pin without
# a clock at either corner or an enable without both checks, since a gate that the timer cannot pass leaves its
# bank untimed.
proc report_macro_clocks {path} {
  sta::worst_slack_cmd max
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set pin [sta::find_pin "$name/$::env(MACRO_CLOCK_PIN)"]
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    set driver [[[[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet] getFirstOutput] getInst]
    set row [list [string map {\\ {}} $name] [[$driver getMaster] getName]]
    foreach corner {slow fast} {
      if {![dict exists $arrival clk $corner]} {
        error "clock: $name/$::env(MACRO_CLOCK_PIN) has no arrival of clk at the $corner corner"
      }
      lappend row [expr {[sta::time_sta_ui [dict get $arrival clk $corner]]}]
    }
    foreach corner {slow fast} {
      lappend row [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 1]
    }
    set hold [worst_slack_to min fast [get_pins "$name/addr_in*"]]
    if {$hold eq ""} {
      error "clock: no hold path reaches the address pins of $name at the fast corner"
    }
    lappend row $hold
    set gate [macro_clock_gate $inst]
    if {$gate ne ""} {
      set enable [get_pins "[$gate getName]/ENA"]
      foreach {delay corner} {max slow min fast} {
        set slack [worst_slack_to $delay $corner $enable]
        if {$slack eq ""} {
          error "clock: the enable of [$gate getName] has no [dict get {max setup min hold} $delay] check at the $corner corner"
        }
        lappend row $slack
      }
    } else {
      lappend row "" ""
    }
    lappend rows $row
  }
  set channel [open $path w]
  puts $channel [format "%-34s %-20s %8s %8s %8s %8s %9s %9s %9s" macro driver SS_ps FF_ps SS_slew FF_slew addr_hold enable_su enable_ho]
  foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name master slow fast slow_slew fast_slew hold setup_enable hold_enable
    puts $channel [format "%-34s %-20s %8.1f %8.1f %8.1f %8.1f %9.1f %9s %9s" $name $master $slow $fast $slow_slew $fast_slew $hold \
      [expr {$setup_enable eq "" ? "-" : [format %.1f $setup_enable]}] [expr {$hold_enable eq "" ? "-" : [format %.1f $hold_enable]}]]
  }
  close $channel
}

# Give each flip-flop and clock gate that lies farther than a reach from its clock net's driver a leaf buffer of
# its own, halfway along. The tree builder leaves a lone register without a leaf buffer on its branch net, and
# one 125 um from its branch buffer drew 125.2 ps of slew at TT.
proc buffer_far_clock_sinks {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set far {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $inst $net $x $y $driver_x $driver_y]
    }
  }
  foreach record $far {
    lassign $record inst net x y driver_x driver_y
    set name [string map {. _ [ {} ] {} \\ {} $ _} [$inst getName]]
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins [sta::find_pin "[$inst getName]/CLK"] \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name ${name}_leaf_buffer -net_name ${name}_leaf
    puts [format "clock: %s %.1f um from the driver of %s, leaf buffer added halfway" [$inst getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$net getName]]
  }
  return [llength $far]
}

# Move each clock buffer that drives only registers and clock gates onto the centre of its sinks when it stands
# farther than a reach from them. The tree builder's H-tree of fill input slice 0 left four leaf buffers 52 to
# 73 um from their registers in spin-1, and 30 clock pins at 78.9 ps of slew at TT. The SRAM clock feed buffers
# stand at the band's edge on purpose and are left alone.
proc centre_clock_leaves {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set sink [$iterm getInst]
      if {![regexp {^(SDFH|DFFH|ICG)} [[$sink getMaster] getName]]} {
        set sink_output [$sink findITerm Y]
        if {$sink_output ne "NULL" && [$sink_output getNet] eq "NULL"} {
          continue
        }
        set leaf 0
        break
      }
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {!$leaf || !$sinks} {
      continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$distance <= $reach_um} {
      continue
    }
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "clock: %s moved %.1f um onto the centre of its %d sinks" [$inst getName] $distance $sinks]
  }
  return $moved
}

# Give the clock gate above a clock net, or nothing when a port or another driver lies first
proc clock_gate_above {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Map each clock gate to the mean clock arrival of its registers at a corner, in the session's time unit
proc clock_gate_arrivals {clock corner} {
  set times [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      continue
    }
    set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival $clock $corner]} {
      dict lappend times $gate [sta::time_sta_ui [dict get $arrival $clock $corner]]
    }
  }
  return [dict map {gate values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Delay each clock gate whose registers arrive early, with buffers in front of its clock pin, until their mean
# lies within half a stage of the clock's mean at the slow corner. The tree builder balances gated branches
# coarsely, and the registers of some gates on port paths arrived up to 66 ps before the mean, outside
# sign-off's window of 5% of the period. Late gates are left as they are.
proc balance_clock_gates {clock stage_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {[[[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] getWidth] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set mean [mean_clock_arrival $clock slow]
  set fast_mean [mean_clock_arrival $clock fast]
  set fast_arrivals [clock_gate_arrivals $clock fast]
  set ports [port_register_gates]
  set added 0
  dict for {gate arrival} [clock_gate_arrivals $clock slow] {
    set stages [expr {int(round(($mean - $arrival) / $stage_delay))}]
    if {$stages < 1} {
      continue
    }

    # Leave a gate above port registers that is not early at FF. Its leaf nets are long and slow down little
    # from FF to SS, so in the trial at 800 ps fill input slice 0 was 14.3 ps early at SS and, with a delay stage,
    # 57 ps late at FF, where its inputs then took two HB4xp67 hold cells, 176 ps of setup at SS.
    if {$gate in $ports && [dict exists $fast_arrivals $gate] && [dict get $fast_arrivals $gate] >= $fast_mean} {
      puts [format "clock: %s registers %.1f ps before the mean at SS and %.1f ps after it at FF, not delayed" [$gate getName] \
        [expr {$mean - $arrival}] [expr {[dict get $fast_arrivals $gate] - $fast_mean}]]
      continue
    }
    lassign [$gate getLocation] x y
    set name [string map {. _ [ {} ] {} \\ {}} [$gate getName]]
    for {set number 0} {$number < $stages} {incr number} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [sta::find_pin "[$gate getName]/CLK"] \
        -location [list [expr {($x - ($number + 1) * $step) / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_delay_$number -net_name ${name}_delayed_$number
    }
    incr added $stages
    puts [format "clock: %s registers %.1f ps before the mean, %d delay stages" [$gate getName] [expr {$mean - $arrival}] $stages]
  }
  return $added
}

# Map the name of each flip-flop that is the first register after a data input or the last before an output
# to its instance, leaving out the clock ports and any inputs named
proc port_registers {{skipped {}}} {
  set clock_ports [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] $skipped]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
  set registers [dict create]
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  return $registers
}

# Name the clock gates above the port registers
proc port_register_gates {} {
  set gates [dict create]
  dict for {name inst} [port_registers] {
    set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} {
      dict set gates $gate 1
    }
  }
  return [dict keys $gates]
}

# Move each clock gate above port registers whose registers arrive late by more than a stage up the tree, onto
# the input net of the buffer that drives its clock pin. The tree builder hangs some gates behind a delay
# buffer of its own, and the registers of fill input slice 5 then arrived 46.7 ps after the mean of the port
# registers at SS by estimate, over sign-off's window of 5% of the period. Gates of internal registers stay,
# since moving those cost 7 ps of setup.
proc advance_clock_gates {clock stage_delay} {
  set mean [mean_clock_arrival $clock slow]
  set ports [port_register_gates]
  set moved 0
  dict for {gate arrival} [clock_gate_arrivals $clock slow] {
    if {$arrival - $mean <= $stage_delay || $gate ni $ports} {
      continue
    }
    set pin [$gate findITerm CLK]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    $pin disconnect
    $pin connect [$input getNet]
    incr moved
    puts [format "clock: %s registers %.1f ps after the mean, clock pin moved from %s to %s" [$gate getName] \
      [expr {$arrival - $mean}] [[$driver getNet] getName] [[$input getNet] getName]]
  }
  return $moved
}

# Move the leaf buffer of each ungated port register that sits alone on its leaf and arrives late by more than a
# stage onto the input net of the buffer that drives the leaf buffer. u_xbar.tex_valid stands by the east edge,
# away from the rest of the ungated tree, and its leaf buffer at the far end of a 190 um branch net put it
# 58.5 ps after the port registers' mean at SS in full-13, over sign-off's window of 5% of the period.
# Spare flip-flops and dummy loads on the leaf do not count, since spin-1's tex_valid leaf also clocked two
# spares and was left where it was.
proc advance_port_leaves {clock stage_delay} {
  set mean [mean_clock_arrival $clock slow]
  set moved 0
  dict for {name inst} [port_registers] {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [clock_gate_above $leaf] ne "" || [llength [leaf_sinks $leaf]] != 1} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/CLK"] vertices] 0] rise]
    if {![dict exists $arrival $clock slow]} {
      continue
    }
    set late [expr {[sta::time_sta_ui [dict get $arrival $clock slow]] - $mean}]
    if {$late <= $stage_delay} {
      continue
    }
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf_input [[$leaf_driver getInst] findITerm A]
    set branch_driver [[$leaf_input getNet] getFirstOutput]
    if {$branch_driver eq "NULL" || ![string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
      continue
    }
    set trunk [[[$branch_driver getInst] findITerm A] getNet]
    if {$trunk eq "NULL"} {
      continue
    }
    set branch [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect $trunk
    incr moved
    puts [format "clock: %s %.1f ps after the mean, its leaf buffer moved from %s to %s" $name $late \
      [$branch getName] [$trunk getName]]
  }
  return $moved
}

# List the nets that carry a net's signal through buffers, from its root down
proc buffered_copies {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Give the copy with a pin nearest to a place, leaving out port nets, which must meet an input buffer first
proc nearest_copy {nets x y} {
  set best ""
  set found ""
  foreach net $nets {
    if {[llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set found $net
      }
    }
  }
  return $found
}

# Give the half-perimeter of the box around some points
proc points_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split points {x y item} into groups of at most a span, the first group holding the point nearest to x and y.
# Seeds are taken farthest first and refined by a few rounds of k-means, adding a group until each fits.
proc cluster_points {points x y span} {
  set count [llength $points]
  for {set target 1} {$target <= $count} {incr target} {
    set first [lindex [lsort -real -index 0 [lmap point $points {
      list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] $point
    }]] 0 1]
    set centres [list [lrange $first 0 1]]
    while {[llength $centres] < $target} {
      set far -1
      foreach point $points {
        set near [tcl::mathfunc::min {*}[lmap centre $centres {
          expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}
        }]]
        if {$near > $far} {
          set far $near
          set farthest [lrange $point 0 1]
        }
      }
      lappend centres $farthest
    }
    for {set round 0} {$round < 10} {incr round} {
      set members [lrepeat [llength $centres] {}]
      foreach point $points {
        set best ""
        for {set index 0} {$index < [llength $centres]} {incr index} {
          set centre [lindex $centres $index]
          set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $index
          }
        }
        lset members $chosen [concat [lindex $members $chosen] [list $point]]
      }
      set members [lmap group $members {expr {[llength $group] ? $group : [continue]}}]
      set centres [lmap group $members {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      }]
    }
    if {[tcl::mathfunc::max {*}[lmap group $members {points_span $group}]] <= $span} {
      break
    }
  }
  # Put the group of the point nearest to x and y first
  foreach group $members {
    if {[lsearch -exact $group $first] >= 0} {
      return [concat [list $group] [lmap other $members {expr {$other eq $group ? [continue] : $other}}]]
    }
  }
  return $members
}

# Give each group of a clock gate's registers a copy of the gate when they spread wider than the span.
# A gate whose registers follow their readers across the array left the tree builder a leaf of 151 um in
# full-4, with 169.6 ps of slew at TT at its far end. Each copy stands at its group's centre and takes its
# enable and scan enable from the nearest buffered copy of the original's. The original keeps the group nearest
# to it, and a copy's clock net is named apart from the copy, since the SPEF name map joins equal names.
proc split_clock_gates {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {[llength $points] < 2 || [points_span $points] <= $span} {
      continue
    }
    lassign [$gate getLocation] x y
    set groups [cluster_points $points $x $y $span]
    set name [string map {. _ [ {} ] {} \\ {}} [$gate getName]]
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set centre_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_cluster_$number]
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_cluster_${number}_gated]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
      foreach pin {ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source eq "NULL"} {
          continue
        }
        set nearest [nearest_copy [buffered_copies $source] $centre_x $centre_y]
        [$copy findITerm $pin] connect [expr {$nearest eq "" ? $source : $nearest}]
      }
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock: %s takes %d of %d registers over %.1f um, spread %.1f um" [$copy getName] [llength $group] \
        [llength $points] [expr {[points_span $points] / double($dbu)}] [expr {[points_span $group] / double($dbu)}]]
    }
    incr added $number
  }
  return $added
}
