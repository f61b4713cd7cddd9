# Physical report of tl1

source flow/common.tcl
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set report_path $::env(REPORT_FILE)
set radius_um 20.0
set corners {slow SS fast FF typical TT}
set lines {}

# Print a line and keep it for the report
proc note {{text ""}} {
  global lines
  lappend lines $text
  puts "physical_report: $text"
}

# Fail on a missing input before the long steps
file delete -force $report_path
if {![file exists $database]} {
  error "physical_report: database $database does not exist"
}
if {$spef ne "estimate" && ![file exists $spef]} {
  error "physical_report: SPEF $spef does not exist (REPORT_SPEF=estimate gives placement estimates)"
}

# Read the kit's views at SS, FF and TT.
# The kit ships TT Liberty beside SS under the same names, and the macros have their typical view at every corner.
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(FINAL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners {*}[dict keys $corners]
set libraries [dict create \
  slow $::env(FINAL_LIBS) \
  fast $::env(FINAL_FAST_LIBS) \
  typical [string map {_SS_ _TT_} $::env(FINAL_LIBS)]]
dict for {corner label} $corners {
  foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
    if {![file exists $lib]} {
      error "physical_report: the $label corner has no Liberty file $lib"
    }
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "database $database"

# Sum the areas and count the cells
set logic_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set spare_area 0.0
set logic_cells 0
set physical_cells 0
set macro_cells 0
set spare_cells 0
set fill_cells 0
set tap_cells 0
set vt_counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_cells
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr physical_cells
    incr tap_cells
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
    incr physical_cells
    incr fill_cells
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      error "physical_report: no threshold voltage in the name of [$master getName]"
    }
    dict incr vt_counts $vt
  }
}

# Take the utilization as report_design_area gives it
set area_file [file rootname $report_path]_design_area.txt
report_to $area_file {report_design_area}
set area_text [string trim [exec cat $area_file]]
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> design_area utilization]} {
  error "physical_report: report_design_area gave '$area_text'"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note
note "Utilization"
note [format "  %-44s %10.1f" "standard cells, um2" $logic_area]
note [format "  %-44s %10.1f" "of them spare cells and their ties, um2" $spare_area]
note [format "  %-44s %10.1f" "taps, um2" $tap_area]
note [format "  %-44s %10.1f" "fillers and decaps, um2" $fill_area]
note [format "  %-44s %10.1f" "macros, um2" $macro_area]
note [format "  %-44s %10.1f" "core, um2" $core_area]
note [format "  %-44s %10.1f" "design area (report_design_area), um2" $design_area]
note [format "  %-44s %10s" "utilization (report_design_area), %" $utilization]
note [format "  %-44s %10d" "cells, all" [expr {$logic_cells + $physical_cells + $macro_cells}]]
note [format "  %-44s %10d" "cells, without fillers, decaps and taps" [expr {$logic_cells + $macro_cells}]]
note [format "  %-44s %10d" "cells, logic without spares" [expr {$logic_cells - $spare_cells}]]
note [format "  %-44s %10d" "cells, spare and their ties" $spare_cells]
note [format "  %-44s %10d" "cells, fillers and decaps" $fill_cells]
note [format "  %-44s %10d" "cells, taps" $tap_cells]
note [format "  %-44s %10s" "die, um" [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]

# Count the threshold voltages of the standard cells, fillers, decaps and taps excluded
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]
note
note "Threshold voltage, standard cells without fillers, decaps and taps"
foreach {vt label} {L LVT SL SLVT R RVT} {
  set count [dict get $vt_counts $vt]
  note [format "  %-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / $logic_cells}]]
}
note [format "  SLVT share %.1f%% against at most %s%%" $slvt_share $::env(SLVT_MAX_PCT)]

# Stop on too much SLVT before the timing, which takes minutes
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error [format "physical_report: SLVT is %.1f%% of cells, above %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}

# Time the tree with its parasitics at every corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq "estimate"} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  set source "$spef at every corner"
}
sta::worst_slack_cmd max
puts "physical_report: timed with $source"

# Give a clock pin's clock and its rise arrival at each corner in ps, midway between early and late
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict set found $clock $corner $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 1} {
    error "physical_report: [get_full_name $pin] has [dict size $found] propagated clocks"
  }
  set clock [lindex [dict keys $found] 0]
  set latency {}
  foreach corner [dict keys $::corners] {
    if {![dict exists $found $clock $corner min] || ![dict exists $found $clock $corner max]} {
      error "physical_report: [get_full_name $pin] has no arrival of $clock at the $corner corner"
    }
    dict set latency $corner [expr {([dict get $found $clock $corner min] + [dict get $found $clock $corner max]) / 2}]
  }
  return [list $clock $latency]
}

# Find every register's clock, latency and place
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [pin_latency $pin] clock latency
  set box [$inst getBBox]
  set record [dict create pin $pin name [string map {\\ ""} [$inst getName]] clock $clock latency $latency \
    box [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]]
  if {[[$inst getMaster] isBlock]} {
    # Name the cell that drives the SRAM's clock pin, the data banks' clock gate or the tag ways' buffer
    set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
    set driver [expr {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ? "none" : [[[[$net getFirstOutput] getInst] getMaster] getName]}]
    dict set record driver $driver
    lappend macros $record
  } else {
    dict set registers [$pin instance] $record
  }
}
puts "physical_report: [dict size $registers] registers and [llength $macros] SRAMs clocked"

# Find the first register after each input and the last one before each output
set clock_ports {}
foreach clock [all_clocks] {
  foreach origin [get_property $clock sources] {
    lappend clock_ports [get_full_name $origin]
  }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[dict exists $registers [$pin instance]]} {
    dict set port_registers [$pin instance] input
  }
}
set input_count [dict size $port_registers]
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[dict exists $registers [$pin instance]]} {
    dict set port_registers [$pin instance] output
  }
}
puts "physical_report: $input_count registers after inputs, [expr {[dict size $port_registers] - $input_count}] more before outputs"

# Give the count, minimum, mean and maximum latency of a clock's registers at a corner
proc spread {records clock corner} {
  set values {}
  foreach record $records {
    if {[dict get $record clock] eq $clock} {
      lappend values [dict get $record latency $corner]
    }
  }
  if {[llength $values] == 0} {
    error "physical_report: no register of $clock in the set"
  }
  set total [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Tabulate the insertion delay of all registers and of those on port paths
set port_records [lmap inst [dict keys $port_registers] {dict get $registers $inst}]
note
note "Clock arrival at flip-flop clock pins, ps (rise, midway between early and late; $source)"
note [format "  %-8s %-6s %-15s %9s %8s %8s %8s %8s" clock corner registers count min mean max spread]
foreach clock {clk axi_clk} {
  foreach {corner label} $corners {
    foreach {set records} [list "all flip-flops" [dict values $registers] "on port paths" $port_records] {
      lassign [spread $records $clock $corner] count low mean high
      note [format "  %-8s %-6s %-15s %9d %8.1f %8.1f %8.1f %8.1f" $clock $label $set $count $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Give the worst of the rise and fall slew at a pin at TT in ps
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list [sta::find_scene typical]] max 0 1]
    if {![string is double -strict $text]} {
      error "physical_report: slew of [get_full_name $pin] reads '$text'"
    }
    set worst [expr {max($worst, $text)}]
  }
  return $worst
}

# Tabulate each SRAM against the registers of its clock that lie within the radius of its outline
if {[llength $macros] != 20} {
  error "physical_report: found [llength $macros] SRAM clock pins, expected 20"
}
note
note [format "SRAM clock pins against the mean of the registers within %.0f um of the macro, ps, with the cell that drives each pin" $radius_um]
set header [format "  %-30s %-20s %-7s %5s" instance driver clock near]
foreach label [dict values $corners] {
  append header [format " %8s %8s" "$label" "offset"]
}
note "$header  TT slew"
foreach macro [lsort -dictionary -index 3 $macros] {
  lassign [dict get $macro box] left bottom right top
  set near {}
  foreach record [dict values $registers] {
    lassign [dict get $record box] x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set distance [expr {hypot(max(0, $left - $x, $x - $right), max(0, $bottom - $y, $y - $top))}]
    if {[dict get $record clock] eq [dict get $macro clock] && $distance <= $radius_um} {
      lappend near $record
    }
  }
  set row [format "  %-30s %-20s %-7s %5d" [dict get $macro name] [dict get $macro driver] [dict get $macro clock] [llength $near]]
  foreach corner [dict keys $corners] {
    set latency [dict get $macro latency $corner]
    if {[llength $near]} {
      lassign [spread $near [dict get $macro clock] $corner] count low mean high
      append row [format " %8.1f %+8.1f" $latency [expr {$latency - $mean}]]
    } else {
      append row [format " %8.1f %8s" $latency none]
    }
  }
  note [format "%s %8.1f" $row [typical_slew [dict get $macro pin]]]
}

# Find the worst clock slew at TT on the flip-flop and clock gate pins, and on the SRAM pins
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set sinks [concat [lmap record [dict values $registers] {dict get $record pin}] [get_pins -of_objects $gates -filter "name == CLK"]]
note
foreach {kind pins} [list "flip-flop and clock gate" $sinks SRAM [lmap record $macros {dict get $record pin}]] {
  set worst -1.0
  foreach pin $pins {
    set slew [typical_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  note [format "Worst clock slew at TT on %d %s clock pins: %.1f ps at %s" [llength $pins] $kind $worst $name]
}

# Write the report
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts "physical_report: wrote $report_path"
