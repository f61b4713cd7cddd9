# Input hold without drivers

# Make the scene fast_ideal: FF in a mode of its own, whose constraints are the functional ones without input
# drivers, so that repair and reports see hold as the parent sees it with a stronger driver
proc define_ideal_driver_scene {folder} {
  set sdc $folder/func_ideal_drivers.sdc
  set channel [open $sdc w]
  puts $channel "# Functional constraints without input drivers, written by the flow from $::env(SDC_FUNC)"
  foreach path $::env(SDC_FUNC) {
    set source [open $path]
    foreach line [split [read $source] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
      }
    }
    close $source
  }
  close $channel
  set_mode func_ideal
  define_scene fast_ideal -mode func_ideal -liberty [concat [lmap lib [get_libs *_FF_*] {get_name $lib}] $::env(DATA_MACRO) $::env(TAG_MACRO)]
  return $sdc
}

# Read the constraints of the scene fast_ideal, whose record in the SDC helper starts afresh
proc read_ideal_driver_constraints {sdc} {
  sta::set_cmd_scene [sta::find_scene fast_ideal]
  set ::clock_arrival::referenced {}
  read_constraints $sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

# Pad each register that an input reaches with less hold slack than the margin at FF, with or without drivers.
# Each takes the first of INPUT_HOLD_CELLS, smallest delay first, that brings it to the margin, up to
# INPUT_HOLD_MAX_CELLS in a chain beside the register, and no cell that would leave its setup slack at SS under
# INPUT_HOLD_SETUP_GUARD_PS, so that no large cell eats the setup time of a south input.
proc pad_input_hold {margin} {
  # Collect the endpoints first, since a later query or edit frees the paths that the search returned
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -scenes {fast fast_ideal} -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    if {[get_property [get_property $end startpoint] is_port] && ![get_property [get_property $end endpoint] is_port]} {
      lappend endpoints [get_full_name [get_property $end endpoint]]
    }
  }
  set endpoints [lsort -unique $endpoints]
  set cells $::env(INPUT_HOLD_CELLS)
  set guard $::env(INPUT_HOLD_SETUP_GUARD_PS)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set used [dict create]
  set short 0
  set skipped 0
  set padded 0
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $guard} {
      incr skipped
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y

    # Add cells in a chain before the register, each stepped up from the smallest, until hold reaches the margin
    for {set stage 0} {$stage < $::env(INPUT_HOLD_MAX_CELLS)} {incr stage} {
      if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < $guard} {
        break
      }
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name input_hold_${padded}_$stage -net_name input_hold_net_${padded}_$stage

      # Find the new cell by the register's input, since insert_buffer may add a number to the name given
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      set chosen [lindex $cells 0]

      # Step up to the next delay cell while hold is short and setup keeps its guard
      foreach cell [lrange $cells 1 end] {
        if {[get_property $pin slack_min] >= $margin} {
          break
        }
        replace_cell $buffer $cell
        if {[get_property $pin slack_max] < $guard} {
          replace_cell $buffer $chosen
          break
        }
        set chosen $cell
      }
      dict incr used $chosen
    }
    if {[get_property $pin slack_min] < $margin} {
      incr short
    }
    incr padded
  }
  puts [format "pad_input_hold: %d registers after inputs padded for hold below %.0f ps at FF (%s), %d of them still short, %d left alone under the setup guard" \
    $padded $margin [join [lmap {cell count} $used {string cat $cell " " $count}] {, }] $short $skipped]
}

# Keep hold repair off the nets from the data inputs to their first cells, or let it on them again.
# repair_timing -hold puts its cell at the driver, so on an input it drove the whole wire from the pin:
# l2_fill_data[491]'s HB3xp67 took 175 ps at SS. pad_input_hold pads those registers beside them instead.
proc hold_input_nets {touch} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set nets {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  if {$touch} {
    unset_dont_touch $nets
  } else {
    set_dont_touch $nets
  }
  return [llength $nets]
}
