# Reroute stage's SRAM marker filter on planted markers

set script [expr {[info exists ::env(REROUTE_SCRIPT)] ? $::env(REROUTE_SCRIPT) : "flow/reroute.tcl"}]
set out $::env(REROUTE_FILTER_DIR)
file mkdir $out
read_db $::env(REROUTE_FILTER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "reroute_filter: $::env(REROUTE_FILTER_DB), procs from $script"

# Load a proc from the stage script's own text, so that the test always runs the frozen code.
# The stage script opens the slew database and routes when it is sourced, so only the proc is evaluated.
proc load_stage_proc {script name} {
  set channel [open $script]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines "^proc $name "]
  if {$start < 0} {
    puts "reroute_filter: FAIL no proc $name in $script"
    exit 1
  }
  set text ""
  for {set index $start} {$index < [llength $lines]} {incr index} {
    append text [lindex $lines $index] \n
    if {[info complete $text]} {
      break
    }
  }
  if {![info complete $text]} {
    puts "reroute_filter: FAIL proc $name in $script does not end"
    exit 1
  }
  uplevel #0 $text
  puts "reroute_filter: loaded proc $name, lines [expr {$start + 1}] to [expr {$index + 1}] of $script"
}
load_stage_proc $script supply_marker_in_macro
load_stage_proc $script check_route

# Outline of an instance in um
proc outline {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "reroute_filter: FAIL no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Name the SRAM whose outline a box in um overlaps, or return nothing
proc sram_under {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(DATA_MACRO) $::env(TAG_MACRO)]} {
      continue
    }
    set box [$inst getBBox]
    if {$x1 * $dbu > [$box xMin] && $x0 * $dbu < [$box xMax] && $y1 * $dbu > [$box yMin] && $y0 * $dbu < [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}

# Plant the markers around bank 3 and tag way 1, and one at the s_axi_bvalid pin.
# The first one is the marker that full-15's reroute stage kept, 61 by 24 nm across the west edge of bank 3's outline.
lassign [outline {g_bank\[3\].u_data_bank.u_macro}] bank_x bank_y
lassign [outline {g_tag\[1\].u_tag_way.u_macro}] tag_x tag_y
set pin [[$block findBTerm s_axi_bvalid] getBBox]
set pin_x [expr {double([$pin xMin]) / $dbu}]
set pin_y [expr {double([$pin yMin]) / $dbu}]
set bank_net {g_bank\[3\].u_data_bank.read_data\[%d\]}
set tag_net {g_tag\[1\].u_tag_way.read_data\[%d\]}
# Each marker: name, type, nets, box in um, inside or outside an SRAM, expected outcome
set markers [list \
  [list "supply at bank 3's pin" "Metal Spacing" [list [format $bank_net 16] VSS] \
     [expr {$bank_x - 0.013}] [expr {$bank_y + 4.656}] [expr {$bank_x + 0.048}] [expr {$bank_y + 4.680}] inside filtered] \
  [list "supply in tag way 1" "Metal Spacing" [list [format $tag_net 0] VDD] \
     [expr {$tag_x + 0.200}] [expr {$tag_y + 1.000}] [expr {$tag_x + 0.261}] [expr {$tag_y + 1.024}] inside filtered] \
  [list "two signals in bank 3" "Metal Spacing" [list [format $bank_net 17] [format $bank_net 18]] \
     [expr {$bank_x + 0.500}] [expr {$bank_y + 5.000}] [expr {$bank_x + 0.561}] [expr {$bank_y + 5.024}] inside acted] \
  [list "supply at the s_axi_bvalid pin" "Short" [list s_axi_bvalid VSS] \
     $pin_x [expr {$pin_y - 0.300}] [expr {$pin_x + 0.050}] [expr {$pin_y - 0.200}] outside acted] \
  [list "supply 39 nm west of bank 3" "Metal Spacing" [list [format $bank_net 19] VDD] \
     [expr {$bank_x - 0.100}] [expr {$bank_y + 6.000}] [expr {$bank_x - 0.039}] [expr {$bank_y + 6.024}] outside acted] \
  [list "corner spacing in bank 3" "Corner Spacing" [list [format $bank_net 20] VSS] \
     [expr {$bank_x + 0.500}] [expr {$bank_y + 7.000}] [expr {$bank_x + 0.508}] [expr {$bank_y + 7.018}] inside left] \
]

set outcome_words {filtered filtered acted "acted on" left left}

# Check that each planted marker lies on its side of the SRAM outlines and that its nets exist
set failures 0
foreach marker $markers {
  lassign $marker name type nets x0 y0 x1 y1 place outcome
  foreach net $nets {
    if {[$block findNet $net] eq "NULL"} {
      puts "reroute_filter: FAIL marker '$name' names net $net, which the database lacks"
      incr failures
    }
  }
  set sram [sram_under $x0 $y0 $x1 $y1]
  set inside [expr {$sram ne ""}]
  if {$inside != ($place eq "inside")} {
    puts "reroute_filter: FAIL marker '$name' should lie $place an SRAM outline"
    incr failures
  }
  puts [format "reroute_filter: planted %s, %s at (%.4f, %.4f) - (%.4f, %.4f), %s, to be %s" \
    $name $type $x0 $y0 $x1 $y1 [expr {$inside ? "inside $sram" : "outside every SRAM"}] \
    [dict get $outcome_words $outcome]]
}
if {$failures > 0} {
  exit 1
}

# Stand in for the router's checker, writing each planted marker in the first tile that holds its lower left corner.
# The placed database has no wires to check, so the lines follow the form of full-15's reroute check report.
rename ::drt::check_drc ::drt::check_drc_router
set written [dict create]
set tiles 0
proc ::drt::check_drc {args} {
  array set options $args
  lassign $options(-box) box_x0 box_y0 box_x1 box_y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  incr ::tiles
  set text ""
  foreach marker $::markers {
    lassign $marker name type nets x0 y0 x1 y1
    set x [expr {round($x0 * $dbu)}]
    set y [expr {round($y0 * $dbu)}]
    if {[dict exists $::written $name] || $x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} {
      continue
    }
    dict set ::written $name 1
    append text "violation type: $type\n"
    append text "\tsrcs: [join [lmap net $nets {set net "net:$net"}]]\n"
    append text [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M4\n" $x0 $y0 $x1 $y1]
  }
  if {$text ne ""} {
    set channel [open $options(-output_file) w]
    puts -nonewline $channel $text
    close $channel
  }
}

# Run the stage's route check on the planted markers, keeping its summary line
set summary ""
rename ::puts ::stage_puts
proc ::puts {args} {
  if {[llength $args] == 1 && [string match "reroute: *" [lindex $args 0]]} {
    set ::summary [lindex $args 0]
  }
  ::stage_puts {*}$args
}
set status [catch {check_route $out/check.rpt} result]
rename ::puts {}
rename ::stage_puts ::puts
if {$status} {
  puts "reroute_filter: FAIL check_route stopped: $result"
  exit 1
}
lassign $result acted nets
puts "reroute_filter: check_route checked $tiles tiles, which held [dict size $written] of [llength $markers] markers"
if {[dict size $written] != [llength $markers]} {
  puts "reroute_filter: FAIL [expr {[llength $markers] - [dict size $written]}] planted markers fell in no tile"
  exit 1
}

# Compare each marker's outcome with the nets that the stage would route again
set expected_acted 0
set expected_filtered 0
set expected_left 0
foreach marker $markers {
  lassign $marker name type marker_nets x0 y0 x1 y1 place outcome
  incr expected_$outcome
  set signals {}
  set routed {}
  foreach net $marker_nets {
    if {[[$block findNet $net] getSigType] ni {POWER GROUND}} {
      lappend signals $net
      if {[dict exists $nets $net]} {
        lappend routed $net
      }
    }
  }
  if {$outcome eq "acted"} {
    set ok [expr {[llength $routed] == [llength $signals]}]
  } else {
    set ok [expr {[llength $routed] == 0}]
  }
  if {$ok} {
    puts "reroute_filter: ok   $name: [expr {$outcome eq "acted" ? "routed again" : "not routed"}] ([join $signals {, }])"
  } else {
    puts "reroute_filter: FAIL $name: should be [dict get $outcome_words $outcome], but the stage would route [llength $routed] of\
      [llength $signals] signal nets again"
    incr failures
  }
}
set line "reroute: $expected_acted shorts and spacing markers between two nets, $expected_filtered between a pin and\
  a supply inside an SRAM, $expected_left other markers left"
if {$acted != $expected_acted} {
  puts "reroute_filter: FAIL check_route acted on $acted markers, expected $expected_acted"
  incr failures
}
if {$summary ne $line} {
  puts "reroute_filter: FAIL check_route's summary is '$summary', expected '$line'"
  incr failures
}
if {$failures > 0} {
  puts "reroute_filter: FAIL $failures problems"
  exit 1
}
puts "reroute_filter: PASS, $expected_filtered supply markers inside an SRAM filtered, $expected_acted markers acted on"
exit 0
