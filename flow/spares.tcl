# Spare cell groups

# Split placed points into a number of parts of nearly equal size.
# Each cut runs across the wider side of the points' box, at the share of points that the parts on its
# low side take, so the parts follow the density of the logic.
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
            [split_points [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Give the point of a part that lies nearest its mean, so that a group never lands on a macro
proc central_point {points} {
  set count [llength $points]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  set best ""
  set best_distance Inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Name the unit that owns most of the named registers of a part
proc majority_unit {points} {
  set counts [dict create]
  foreach point $points {
    set name [lindex $point 2]
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
      dict incr counts $unit
    }
  }
  set best none
  set best_count 0
  dict for {unit count} $counts {
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  return $best
}

# Make one group of spare cells at a point, every input on a tie cell and every output open.
# A tie cell takes at most SPARE_TIE_FANOUT pins, which keeps its net within the capacitance limit.
proc create_spare_group {index x y} {
  set block [ord::get_db_block]
  set prefix [format "%s_%02d" $::env(SPARE_PREFIX) $index]
  set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set tie_net "NULL"
  set tie_pins 0
  set ties 0
  set cells {}
  foreach {master_name count} $::env(SPARE_MIX) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name has no LEF view"
    }
    set short [lindex [split $master_name _] 0]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${short}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        # Hang a spare flip-flop's clock on the clock root, so the tree balances it
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_net eq "NULL" || $tie_pins >= $::env(SPARE_TIE_FANOUT)} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
          foreach output [$tie getITerms] {
            if {[$output isOutputSignal]} {
              $output connect $tie_net
            }
          }
          lappend cells $tie
          incr ties
          set tie_pins 0
        }
        $iterm connect $tie_net
        incr tie_pins
      }
    }
  }
  return $cells
}

# Place the spare groups over the logic, one for each part of its placed cells
proc place_spare_groups {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  set channel [open $report w]
  puts $channel [format "%-8s %-12s %8s %8s %8s" group unit x_um y_um cells]
  set index 0
  foreach part [split_points $points $::env(SPARE_GROUPS)] {
    lassign [central_point $part] x y
    set unit [majority_unit $part]
    set cells [create_spare_group $index $x $y]
    puts $channel [format "%-8s %-12s %8.1f %8.1f %8d" [format "%s_%02d" $::env(SPARE_PREFIX) $index] $unit \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $part]]
    incr index
  }
  close $channel
  return $index
}
