# Leakage recovery on the routed tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/recover
file mkdir $out
set started [clock seconds]
set source [expr {[info exists ::env(RECOVER_SOURCE)] ? $::env(RECOVER_SOURCE) : "reroute"}]

# Extract the routed wires
extract_stage $source $out/tl1_$source.spef

# Read the checked route with the final views.
# read_db replaces the libraries read before it, so the RVT LEF follows the database, which then carries it on.
set_mode func
open_stage $source {slow fast} final
read_lef $::env(RECOVER_LEF)
set block [ord::get_db_block]

# Make the shift scenes at both corners, as sign-off times them
set_mode shift
foreach {scene corner} {shift_slow SS shift_fast FF} {
  define_scene $scene -mode shift -liberty [concat [lmap lib [get_libs *_${corner}_*] {get_name $lib}] $::env(DATA_MACRO) $::env(TAG_MACRO)]
}

# Annotate the extracted wires in every scene ahead of the constraints, and again after them, as sign-off does.
# The port budgets count from the mean clock arrival that the SDC asks for as it is read. With the SDC read
# before the wires, full-16's final database timed its input paths 21.2 ps more pessimistic and its output paths
# 21.2 ps more optimistic than sign-off did. The second read reaches the SDC's port loads.
set scenes {slow fast shift_slow shift_fast}
proc annotate_wires {} {
  foreach scene $::scenes {
    read_spef -corner $scene $::out/tl1_$::source.spef
  }
}
annotate_wires

# Read the functional constraints, with scan_en freed as in the eco stage.
# Constraints go to the mode of the command scene, which set_mode alone does not move back.
set_mode func
sta::set_cmd_scene [sta::find_scene slow]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable

# Read the shift constraints, whose record in the SDC helper starts afresh
set_mode shift
sta::set_cmd_scene [sta::find_scene shift_slow]
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::set_cmd_scene [sta::find_scene slow]
annotate_wires
puts [format "recover: %s timed in %s, %d s" $source [join $scenes {, }] [expr {[clock seconds] - $started}]]

# Compare the worst endpoints with sign-off's setup slack at SS, and stop
if {[info exists ::env(RECOVER_OFFSET_FACTS)]} {
  source flow/offset.tcl
  set summary [open $out/offset.txt w]
  foreach {scene path} $::env(RECOVER_OFFSET_FACTS) {
    lassign [compare_endpoint_slacks "recover offset" $scene $path $::env(RECOVER_OFFSET_ENDPOINTS) $out/offset_$scene.tsv] least median most reference timer
    puts $summary [format "recover offset in %s: sign-off less the stage, least %.2f ps, median %.2f ps, most %.2f ps; worst setup sign-off %.1f ps, flow %.1f ps" \
      $scene $least $median $most $reference $timer]
  }
  close $summary
  exit
}

# Guard on the stage's timer: sign-off's guard less the flow's pessimism
set offset $::env(RECOVER_TIMER_OFFSET_PS)
set guard [expr {$::env(RECOVER_SIGNOFF_GUARD_PS) - $offset}]
set slew_target [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(SLEW_REPAIR_MARGIN)) / 100.0}]
set cap_share [expr {(100 - $::env(SLEW_REPAIR_MARGIN)) / 100.0}]
puts [format "recover: guard %.1f ps on sign-off's timer, %.1f ps on the stage's (offset %.1f ps), slew target %.1f ps, capacitance %.0f%% of Liberty's limit" \
  $::env(RECOVER_SIGNOFF_GUARD_PS) $guard $offset $slew_target [expr {100 * $cap_share}]]

# Read Liberty's max_capacitance of each output pin of the higher-threshold cells at both corners
set cap_limits [dict create]
foreach lib [concat $::env(RECOVER_SLOW_LIBS) $::env(RECOVER_FAST_LIBS) $::env(PLACE_LIBS) $::env(FAST_LIBS)] {
  if {![regexp {_(LVT|RVT)_} $lib]} {
    continue
  }
  set text [exec sh -c "zcat -f $lib | grep -E '^\\s*(cell|pin) *\\(|max_capacitance'"]
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line match cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line match pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([-\d.eE+]+)} $line match limit]} {
      set key $cell/$pin
      if {![dict exists $cap_limits $key] || $limit < [dict get $cap_limits $key]} {
        dict set cap_limits $key $limit
      }
    }
  }
}
unset text

# Give a database name without the escapes before its brackets, as sign-off writes it
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Give the worst setup slack through an instance's signal pins, in ps, in any scene.
# The figures are kept until the next swap, since drivers are shared between candidates.
set memo [dict create]
proc through_slack {name} {
  if {[dict exists $::memo $name]} {
    return [dict get $::memo $name]
  }
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "recover: the timer has no instance $name"
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  dict set ::memo $name $worst
  return $worst
}

# Give a slack for a table, or "unconstrained" where no constrained path passes
proc slack_text {slack {offset 0}} {
  return [expr {$slack >= 1e8 ? "unconstrained" : [format %.2f [expr {$slack + $offset}]]}]
}

# Give the worst setup slack through a list of instances
proc worst_through {names} {
  set worst 1e9
  foreach name $names {
    set worst [expr {min($worst, [through_slack $name])}]
  }
  return $worst
}

# Give the endpoints under the guard with their slack
proc guarded_endpoints {} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::guard] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      set insts {}
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port]} {
          lappend insts [[sta::sta_to_db_inst [$pin instance]] getName]
        }
      }
      dict set ends $name [list $slack [lsort -unique $insts]]
    }
  }
  return $ends
}

# Give the worst slew, in ps, on the pins of an instance's output nets and of the output nets of the logic cells
# that they drive, and the worst share of Liberty's capacitance limit on its own output nets.
# A slower edge into a buffer makes its output slower too, so the check reaches one stage beyond the swap.
proc output_load {name} {
  set slew 0
  set share 0
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    set net [$pin net]
    foreach other [get_pins -of_objects $net] {
      set slew [expr {max($slew, [get_property $other slew_max])}]
    }
    foreach load_iterm [[$iterm getNet] getITerms] {
      set next [$load_iterm getInst]
      if {$next eq $inst || ![$load_iterm isInputSignal] || [[$next getMaster] isBlock]
          || [regexp {^(SDFH|DFFH|ICG)} [[$next getMaster] getName]]} {
        continue
      }
      foreach next_iterm [$next getITerms] {
        if {[$next_iterm isOutputSignal] && [$next_iterm getNet] ne "NULL"} {
          set next_pin [sta::find_pin [$next getName]/[[$next_iterm getMTerm] getName]]
          foreach other [get_pins -of_objects [$next_pin net]] {
            set slew [expr {max($slew, [get_property $other slew_max])}]
          }
        }
      }
    }
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::cap_limits $key]} {
      error "recover: Liberty gives no max_capacitance for $key"
    }
    foreach scene {slow fast} {
      set load [expr {[$net capacitance [sta::find_scene $scene] max] * 1e15}]
      set share [expr {max($share, $load / [dict get $::cap_limits $key])}]
    }
  }
  return [list $slew $share]
}

# Set aside what the stage leaves alone
set macro_write_drivers [dict create]
set slew_cells [dict create]
foreach inst [$block getInsts] {
  # Trace the write data of the data banks back through buffers to its hold buffers
  if {[string match {g_bank\[*\].u_data_bank.u_macro} [plain [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        dict set macro_write_drivers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  # Take the slew stage's buffers and the drivers whose nets it split
  if {[string match slew_split_* [$inst getName]]} {
    dict set slew_cells [$inst getName] 1
    foreach other [[[$inst findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set slew_cells [[$other getInst] getName] 1
      }
    }
  }
}

set banks [llength [lsearch -all [lmap inst [$block getInsts] {string match {g_bank\[*\].u_data_bank.u_macro} [plain [$inst getName]]}] 1]]
set hold_buffers [llength [lsearch -all -glob [lmap name [dict keys $macro_write_drivers] {[[$block findInst $name] getMaster] getName}] HB*]]
if {!$banks || !$hold_buffers} {
  error "recover: $banks data banks and $hold_buffers hold buffers found before their write-data pins"
}
puts "recover: [dict size $macro_write_drivers] buffers before the write-data pins of $banks data banks, $hold_buffers of them hold buffers"

# Sort every cell into a class, and give each candidate its higher-threshold twin
set excluded [open $out/excluded.tsv w]
puts $excluded "instance\tmaster\treason"
set counts [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set reason ""
  if {[[$inst getMaster] isBlock]} {
    set reason macro
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    set reason physical
  } elseif {[$inst isDoNotTouch] || [string match TIE* $master]} {
    set reason dont_touch
  } elseif {[dict exists $macro_write_drivers $name]} {
    set reason bank_write_hold
  } elseif {[dict exists $slew_cells $name]} {
    set reason slew_stage
  } elseif {[string match ICG* $master] || [llength [lsearch -all -exact [lmap pin [get_pins -of_objects [sta::find_instance $name]] {sta::is_clock $pin}] 1]]} {
    set reason clock
  } elseif {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master match stem flavor]} {
    set reason highest_threshold
  } else {
    set twin $stem[dict get {SL L L R} $flavor]
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] != 2} {
      set reason no_twin
    }
    foreach pattern $::env(RECOVER_KEEP_MASTERS) {
      if {[string match $pattern $twin]} {
        set reason twin_views
      }
    }
  }
  dict incr counts [expr {$reason eq "" ? "candidate" : $reason}]
  if {$reason eq ""} {
    lappend candidates $name $master $twin
  } elseif {$reason ni {macro physical highest_threshold}} {
    puts $excluded "[plain $name]\t$master\t$reason"
  }
}
close $excluded
puts "recover: [join [lmap {class count} $counts {string cat $class " " $count}] {, }]"

# Give each candidate the drivers of its inputs
set drivers [dict create]
foreach {name master twin} $candidates {
  set found {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [[$other getInst] getName]
      }
    }
  }
  dict set drivers $name [lsort -unique $found]
}

# Record the state before any swap
proc scene_figures {} {
  set figures {}
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    dict set figures $scene [list [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::worst_slack_scene $handle min] * 1e12}]]
  }
  return $figures
}
proc leakage {} {
  set power [sta::design_power [sta::find_scene slow]]
  return [list [expr {[lindex $power 2] * 1e3}] [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]]
}
set figures_before [scene_figures]
set leakage_before [leakage]
set ends_before [guarded_endpoints]
set slack_before [dict create]
set leak_before [dict create]
foreach {name master twin} $candidates {
  dict set slack_before $name [through_slack $name]
  dict set leak_before $name [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene slow]] 2]
}
puts [format "recover: before, setup %.1f ps at SS, leakage %.3f mW of which cells %.3f mW, %d endpoints under the guard, %d s" \
  [lindex [dict get $figures_before slow] 0] {*}$leakage_before [dict size $ends_before] [expr {[clock seconds] - $started}]]

# Swap a batch, then revert each swap that takes a path through its cell or an input's driver under the guard,
# or its output over the slew or capacitance target, and any swap next to an endpoint newly under the guard.
# Reverted swaps may slow other paths again by their larger input pins, so the check repeats until it holds.
set swapped [dict create]
set refused [dict create]
proc swap_to {name master} {
  [$::block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  set ::memo [dict create]
}
proc check_swaps {names when} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    set offenders [dict create]
    foreach name $names {
      if {![dict exists $::swapped $name]} {
        continue
      }
      lassign [output_load $name] slew share
      if {[through_slack $name] < $::guard || [worst_through [dict get $::drivers $name]] < $::guard} {
        dict set offenders $name guard
      } elseif {$slew > $::slew_target} {
        dict set offenders $name slew
      } elseif {$share > $::cap_share} {
        dict set offenders $name capacitance
      }
    }
    # Take the swaps on or next to the worst path of an endpoint that fell under the guard or lost slack there
    dict for {end record} [guarded_endpoints] {
      lassign $record slack insts
      if {[dict exists $::ends_before $end] && $slack >= [lindex [dict get $::ends_before $end] 0] - 0.05} {
        continue
      }
      set near [dict create]
      foreach inst $insts {
        dict set near $inst 1
        if {[dict exists $::drivers $inst]} {
          foreach driver [dict get $::drivers $inst] {
            dict set near $driver 1
          }
        }
      }
      set blamed 0
      foreach name $names {
        if {![dict exists $::swapped $name]} {
          continue
        }
        set beside [dict exists $near $name]
        foreach driver [dict get $::drivers $name] {
          set beside [expr {$beside || [dict exists $near $driver]}]
        }
        if {$beside} {
          dict set offenders $name guard
          incr blamed
        }
      }
      if {!$blamed} {
        puts [format "recover: endpoint %s fell to %.2f ps with no swap beside its path, so every swap of the batch is reverted" $end $slack]
        foreach name $names {
          if {[dict exists $::swapped $name]} {
            dict set offenders $name guard
          }
        }
      }
    }
    if {![dict size $offenders]} {
      return
    }
    dict for {name reason} $offenders {
      swap_to $name [lindex [dict get $::swapped $name] 0]
      dict unset ::swapped $name
      dict set ::refused $name [list $reason $when]
    }
    puts "recover: [dict size $offenders] swaps reverted ($when, pass $pass)"
  }
  error "recover: swaps kept offending after five rounds of reverts"
}
proc try_batch {batch} {
  foreach {name master twin} $batch {
    swap_to $name $twin
    dict set ::swapped $name [list $master $twin]
  }
  check_swaps [lmap {name master twin} $batch {set name}] after_swap
}

# Plant a fault in place of the recovery, when a fault case names one
if {[info exists ::env(RECOVER_FAULT_FILE)]} {
  source $::env(RECOVER_FAULT_FILE)
  exit
}

# Swap in rounds, the cells with most slack first, each round down to a smaller margin above the guard.
# A candidate stays out while a path through it or through a driver of its inputs is under the guard plus the margin.
# A round goes in parts, each taking every Nth of the cells that qualify in the order of their slack, the last one
# all that are left, and ranks the cells again after each part. Cells on one path have about the same slack, so
# a part seldom holds two of them, and the path's slack is spent a few swaps at a time. A swap that crosses the
# guard goes back to the pool until it has done so RECOVER_TRIES times.
set parts $::env(RECOVER_ROUND_PARTS)
set remaining [dict create]
foreach {name master twin} $candidates {
  dict set remaining $name [list $master $twin]
}
set failures [dict create]
foreach margin $::env(RECOVER_ROUND_MARGINS_PS) {
  set tried 0
  set kept_before [dict size $swapped]
  for {set part 0} {$part < $parts} {incr part} {
    set ranked {}
    dict for {name masters} $remaining {
      set slack [through_slack $name]
      if {$slack >= $guard + $margin && [worst_through [dict get $drivers $name]] >= $guard} {
        lappend ranked [list $name {*}$masters $slack]
      }
    }
    set ranked [lsort -real -decreasing -index 3 $ranked]
    set batch {}
    for {set index 0} {$index < [llength $ranked]} {incr index [expr {$parts - $part}]} {
      set name [lindex $ranked $index 0]
      lappend batch {*}[lrange [lindex $ranked $index] 0 2]
      dict unset remaining $name
    }
    if {![llength $batch]} {
      continue
    }
    incr tried [expr {[llength $batch] / 3}]
    try_batch $batch
    # Return the swaps reverted for the guard to the pool while they have tries left
    foreach {name master twin} $batch {
      if {![dict exists $swapped $name] && [lindex [dict get $refused $name] 0] eq "guard"} {
        dict incr failures $name
        if {[dict get $failures $name] < $::env(RECOVER_TRIES)} {
          dict unset refused $name
          dict set remaining $name [list $master $twin]
        }
      }
    }
  }
  puts [format "recover: margin %s ps, %d tried, %d kept, %d swapped in all, %d s" $margin $tried \
    [expr {[dict size $swapped] - $kept_before}] [dict size $swapped] [expr {[clock seconds] - $started}]]
}
dict for {name masters} $remaining {
  if {[dict exists $failures $name]} {
    set when after_swap
  } elseif {[through_slack $name] < $guard} {
    set when before_swap
  } else {
    set when input_driver
  }
  dict set refused $name [list guard $when]
}

# Annotate the wires afresh and check every swap again on the new annotation
annotate_wires
set memo [dict create]
set reverted [dict size $refused]
check_swaps [dict keys $swapped] fresh_annotation
puts "recover: [expr {[dict size $refused] - $reverted}] swaps reverted on the fresh annotation"

# Fail when any scene's worst setup fell under the guard, or under where it stood when it was already under it
set figures_after [scene_figures]
foreach scene $scenes {
  set before [lindex [dict get $figures_before $scene] 0]
  set after [lindex [dict get $figures_after $scene] 0]
  if {$after < min($guard, $before) - 0.05} {
    error [format "recover: setup WNS in %s fell from %.2f to %.2f ps, under the guard of %.2f ps" $scene $before $after $guard]
  }
}

# Write every swap with its slack through the cell before and after, on both timers
set leakage_after [leakage]
set table [open $out/swaps.tsv w]
puts $table "instance\told_master\tnew_master\tslack_before_ps\tslack_after_ps\tsignoff_before_ps\tsignoff_after_ps\tleakage_before_nw\tleakage_after_nw\tslew_ps\tcap_share"
set saved 0
set unconstrained 0
dict for {name masters} $swapped {
  set before [dict get $slack_before $name]
  set after [through_slack $name]
  set leak [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene slow]] 2]
  set saved [expr {$saved + [dict get $leak_before $name] - $leak}]
  lassign [output_load $name] slew share
  if {$after >= 1e8} {
    incr unconstrained
  }
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.1f\t%.3f" [plain $name] {*}$masters [slack_text $before] [slack_text $after] \
    [slack_text $before $offset] [slack_text $after $offset] [expr {[dict get $leak_before $name] * 1e9}] [expr {$leak * 1e9}] $slew $share]
}
close $table

# Write the refused cells with the reason
set table [open $out/refused.tsv w]
puts $table "instance\tmaster\treason\twhen\tslack_before_ps"
set reasons [dict create]
foreach {name master twin} $candidates {
  if {[dict exists $refused $name]} {
    lassign [dict get $refused $name] reason when
    puts $table [format "%s\t%s\t%s\t%s\t%s" [plain $name] $master $reason $when [slack_text [dict get $slack_before $name]]]
    dict incr reasons "$reason $when"
  }
}
close $table

# Time hold at FF again, with the worst paths
report_checks -scenes fast -path_delay min -format full_clock_expanded -digits 1 > $out/worst_hold_fast.txt
report_checks -scenes shift_fast -path_delay min -format full_clock_expanded -digits 1 > $out/worst_hold_shift_fast.txt
report_checks -scenes slow -path_delay max -format full_clock_expanded -digits 1 > $out/worst_setup_slow.txt

# Write the summary
set by_flavor [dict create]
dict for {name masters} $swapped {
  dict incr by_flavor [string cat [regsub {.*_} [lindex $masters 0] {}] " to " [regsub {.*_} [lindex $masters 1] {}]]
}
set summary [open $out/summary.txt w]
puts $summary [format "source %s, timer offset %.1f ps (sign-off less the stage), guard %.1f ps on sign-off's timer and %.1f ps on the stage's" \
  $source $offset $::env(RECOVER_SIGNOFF_GUARD_PS) $guard]
puts $summary [format "candidates %d, swapped %d (%s; %d on no constrained path), refused %d (%s)" [expr {[llength $candidates] / 3}] [dict size $swapped] \
  [join [lmap {flavor count} $by_flavor {string cat $flavor " " $count}] {, }] $unconstrained [dict size $refused] \
  [join [lmap {reason count} $reasons {string cat $reason " " $count}] {, }]]
puts $summary "left alone: [join [lmap {class count} $counts {string cat $class " " $count}] {, }]"
lassign $leakage_before total_before cells_before
lassign $leakage_after total_after cells_after
puts $summary [format "leakage at SS by the stage's power report: %.4f mW before, %.4f mW after, standard cells %.4f mW before, %.4f mW after, saved %.4f mW (swapped cells' own %.4f mW)" \
  $total_before $total_after $cells_before $cells_after [expr {$cells_before - $cells_after}] [expr {$saved * 1e3}]]
foreach scene $scenes {
  puts $summary [format "%s: setup WNS %.1f ps before, %.1f ps after (sign-off estimate %.1f ps after), hold WNS %.1f ps before, %.1f ps after" $scene \
    [lindex [dict get $figures_before $scene] 0] [lindex [dict get $figures_after $scene] 0] [expr {[lindex [dict get $figures_after $scene] 0] + $offset}] \
    [lindex [dict get $figures_before $scene] 1] [lindex [dict get $figures_after $scene] 1]]
}
set worst_swap 1e9
dict for {name masters} $swapped {
  set worst_swap [expr {min($worst_swap, [through_slack $name])}]
}
puts $summary [format "worst setup slack through a swapped cell %.1f ps on the stage's timer, %.1f ps as sign-off's estimate" $worst_swap [expr {$worst_swap + $offset}]]
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
puts [string trim [exec cat $out/summary.txt]]

# Keep the worst endpoints at SS, with which the ECO stage compares its own timer
source flow/offset.tcl
write_endpoint_slacks slow $::env(RECOVER_OFFSET_ENDPOINTS) $out/endpoints_slow.tsv

report_vt_mix recover
write_stage recover
