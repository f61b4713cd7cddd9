# Spare group checks

# Count a failure or a pass, as check_floorplan.tcl prints them
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Pass a section only if it added no failure
proc section_pass {start message} {
  global failures
  if {$failures == $start} {
    pass $message
  }
}

# Give a setting's value from make's text, with line continuations joined
proc setting {text name} {
  if {![regexp "(?n)^export $name\\s*:=\\s*(.*)\$" $text -> value]} {
    fail "the settings give no $name"
    return ""
  }
  return [string trim $value]
}

# Read the used spares of an ECO's spare map, the first word of each line after its heading
proc read_spare_map {path} {
  set used {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend used [lindex $line 0]
    }
  }
  close $channel
  return $used
}

# Check the spare groups of a block: their count, mix and fixed places, an unused spare's tied inputs and open
# outputs, a used spare's driven load, and with reach on, the farthest logic cell from a group.
# A used spare is one that the ECO's spare map lists.
proc check_spare_groups {block settings_text used reach_on} {
  global failures
  set dbu [$block getDefUnits]
  set joined [string map [list "\\\n" " "] $settings_text]
  set spare_start $failures
  set spare_groups [setting $joined SPARE_GROUPS]
  set spare_mix [setting $joined SPARE_MIX]
  set spare_reach [expr {$reach_on ? [setting $joined SPARE_REACH_UM] : ""}]
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_} $name]} {
      fail "the spare map lists $name, which is no spare cell"
    }
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group rest]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] != $spare_groups} {
    fail "[dict size $groups] spare groups, expected $spare_groups"
  }
  set centres {}
  set spare_cells 0
  set used_cells 0
  dict for {group insts} $groups {
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      set input_tie [string match "spare_*_tie_*" $name]
      set in_use [expr {$name in $used}]
      if {!$input_tie} {
        dict incr counts $master
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "spare $name is [$inst getPlacementStatus], not fixed"
      }
      if {$in_use} {
        incr used_cells
        set load 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set load [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
          }
        }
        if {$load < 1} {
          fail "used spare $name drives no load"
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$input_tie} {
            continue
          }
          if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            fail "spare $name/$pin drives [$net getName]"
          }
        } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
          set driver ""
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
              }
            }
          }
          if {![string match "spare_${group}_tie_*" $driver]} {
            fail "spare $name/$pin is not tied by its group's tie cell"
          }
        }
      }
    }
    foreach {master count} $spare_mix {
      set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$found != $count} {
        fail "spare group $group has $found $master, the mix gives $count"
      }
      incr spare_cells $found
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # Measure the farthest logic cell from its nearest spare group.
  # The cells that drive the SRAM clock pins are left out. They stand fixed in their reserved sites beside the pins,
  # up to 55 um from the nearest group, and a fix reaches a bank's clock gate through its enable's logic in the band.
  set farthest 0.0
  set farthest_name ""
  set clock_cells {}
  if {$reach_on} {
    set clock_pin [setting $joined MACRO_CLOCK_PIN]
    foreach inst [$block getInsts] {
      set pin [expr {[[$inst getMaster] isBlock] ? [$inst findITerm $clock_pin] : "NULL"}]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getFirstOutput] ne "NULL"} {
        lappend clock_cells [[[[$pin getNet] getFirstOutput] getInst] getName]
      }
    }
  }
  if {$reach_on && [llength $centres] > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [string match "spare_*" [$inst getName]] || [$inst getName] in $clock_cells} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set nearest Inf
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
      }
    }
  }
  if {$spare_reach ne "" && $farthest > $spare_reach} {
    fail [format "logic cell %s lies %.1f um from the nearest spare group, over %s um" $farthest_name $farthest $spare_reach]
  }
  if {$reach_on} {
    section_pass $spare_start [format "%d spare groups, %d spare cells, farthest logic cell %.1f um from a group (limit %s um), %d SRAM clock cells left out" \
      [dict size $groups] $spare_cells $farthest $spare_reach [llength $clock_cells]]
  } else {
    section_pass $spare_start [format "%d spare groups, %d spare cells, %d of them used as the spare map lists, the rest tied and open" \
      [dict size $groups] $spare_cells $used_cells]
  }
}
