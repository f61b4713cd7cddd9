# Procedures shared by the OpenROAD stages

# Read the kit's views, at the slow corner alone or at the slow and fast corners.
# The final set adds the RVT views, for the databases that the leakage recovery has swapped.
proc read_views {{corners slow} {views place}} {
  suppress_message STA 1212
  # Silence global_connect's notice for each spare cell, whose supplies the placement stage connected
  suppress_message ODB 383
  read_lef $::env(TECH_LEF)
  set lefs [expr {$views eq "final" ? $::env(FINAL_LEFS) : $::env(STD_LEFS)}]
  foreach lef [concat $lefs $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {$views eq "final"} {
      set libs [expr {$corner eq "fast" ? $::env(FINAL_FAST_LIBS) : $::env(FINAL_LIBS)}]
    } else {
      set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(PLACE_LIBS)}]
    }
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  set_thread_count $::env(THREADS)
}

# Open the previous stage's database, with the final views from the leakage recovery on
proc open_stage {stage {corners slow} {views ""}} {
  if {$views eq ""} {
    set views [expr {$stage in {recover eco final} ? "final" : "place"}]
  }
  read_views $corners $views
  read_db $::env(BUILD_DIR)/$stage/tl1_$stage.odb
}

# Read SDC files in order and fail on any name in them that matches nothing
proc read_constraints {paths} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set ::unmatched {}
  set status 0
  foreach path $paths {
    set status [catch {read_sdc $path} result]
    if {$status} {
      break
    }
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$status} {
    error "reading $path failed: $result"
  }
  if {[llength $::unmatched]} {
    error "$paths name objects that do not exist: [join $::unmatched {; }]"
  }
  puts "constraints: $paths read, every name matched"
}

# Fail on an unconstrained endpoint, an unclocked register, a loop or a clock clash
proc check_constraints {report} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay > $report]
  set lines [string trim [exec cat $report]]
  if {!$clean || $lines ne ""} {
    puts $lines
    error "check_setup found problems, see $report"
  }
  puts "constraints: check_setup clean"
}

# Fail on a supply pin that no net reaches
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first: [lrange $open 0 9]"
  }
  puts "supplies: every supply pin connected"
}

# Fail on a supply net whose shapes or instances are not all joined to its pins
proc check_grid {stage} {
  foreach net {VDD VSS} {
    set report $::env(BUILD_DIR)/$stage/power_grid_$net.txt
    if {![check_power_grid -net $net -error_file $report]} {
      error "the $net grid has unconnected shapes or instances, see $report"
    }
  }
  puts "supplies: VDD and VSS grids connected"
}

# Fail on a macro outside the core, off the manufacturing grid, or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set edge [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed inside the core, on grid, without overlap"
}

# Write the timing summary and worst paths of a stage at the slow corner
proc report_stage_timing {stage} {
  set out $::env(BUILD_DIR)/$stage
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS" $stage [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
  puts $summary
  set file [open $out/timing_summary.txt w]
  puts $file $summary
  close $file
  report_tns > $out/tns.txt
  report_wns > $out/wns.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/worst_hold.txt
  report_checks -path_delay max -to [all_registers -clock clk] -digits 1 > $out/worst_setup_by_clock.txt
  report_checks -path_delay max -to [all_registers -clock axi_clk] -digits 1 >> $out/worst_setup_by_clock.txt
}

# Count cells by threshold voltage, taps excluded, and fail above the SLVT share
proc report_vt_mix {stage} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
      incr total
    }
  }
  set report [open $::env(BUILD_DIR)/$stage/vt_mix.txt w]
  puts $report "cells $total"
  dict for {vt number} $counts {
    puts $report [format "%sVT %d %.1f%%" $vt $number [expr {100.0 * $number / $total}]]
  }
  close $report
  puts "$stage: [string map {\n {, }} [string trim [exec cat $::env(BUILD_DIR)/$stage/vt_mix.txt]]]"
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT is %.1f%% of cells, above %s%%" $share $::env(SLVT_MAX_PCT)]
  }
}

# Send a report that takes no redirection to a file
proc report_to {path command} {
  utl::redirectFileBegin $path
  set status [catch {uplevel 1 $command} result]
  utl::redirectFileEnd
  if {$status} {
    error $result
  }
}

# End an incremental global route, and route every net afresh only when the incremental route reports congestion.
# On full-13's first try the incremental route after repair reported 65,528 tracks of overflow on one M6 edge
# and 192% of M6 in use, an underflow of the router's usage count, while a fresh route of the same database
# found no overflow on any layer and 25% of M6 in use. A fresh route on every call, as full-13 then ran, gave
# new guides to every net, and 110 nets of the slew stage came out more than half as long again, some three times.
proc finish_global_route {report} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "groute: incremental route ended without congestion"
    return incremental
  }
  # Route afresh without ending the incremental route again, since a second end after a failed one crashed
  # OpenROAD in dbBlockCallBackObj::removeOwner (run spin-1's global route stage).
  puts "groute: incremental route failed ($message), every net routed afresh"
  global_route -congestion_report_file $report
  return fresh
}

# Extract a stage's routed database to a SPEF in a session of its own.
# Extraction rewrites the wires of the database that it reads and drops the router's patches (139,491 of them in
# full-4's routed database, 6 left after), so the calling stage's own copy stays unextracted.
proc extract_stage {stage spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "source flow/common.tcl"
  puts $channel "open_stage $stage"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  puts "extract: $stage extracted to $spef"
}

# Write the stage's checkpoint
proc write_stage {stage} {
  set path $::env(BUILD_DIR)/$stage/tl1_$stage.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
  puts "$stage: wrote $path"
}

# Free scan_en for the flow's repairs, and bound its tree by the shift window instead.
# Repair leaves a net under case analysis alone, which once left scan_en driving 10,445 enables from one buffer.
# The bound is the 3 ns that the tester's 5 ns shift cycle leaves after its 2 ns input delay, with no hold check,
# since the tester holds scan_en steady around the shift edges. Sign-off's modes still hold it at 0 and 1.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
