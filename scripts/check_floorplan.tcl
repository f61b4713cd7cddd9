# Floorplan and scan target check

set database $::env(CHECK_DB)
set settings $::env(CHECK_SETTINGS)
set failures 0

source [file join [file dirname [info script]] spare_groups.tcl]

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
puts "check_floorplan: $database"

# Outline and aspect ratio
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 1.6) > 0.02} {
  fail [format "core aspect %.3f, target 1.6 east-west" $ratio]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $ratio]
}

# Frozen outline
# Read the settings files in order, so that the first to give a value wins
set settings_text ""
foreach path $settings {
  set channel [open $path]
  append settings_text [read $channel] \n
  close $channel
}
foreach {name value} [list CORE_WIDTH $core_width CORE_HEIGHT $core_height] {
  if {![regexp "$name\\s*\[:?\]?=\\s*(\[0-9.\]+)" $settings_text -> frozen]} {
    fail "the settings give no $name"
  } elseif {abs($value - $frozen) > 0.001} {
    fail [format "core %s %.2f um, the frozen outline's is %.2f um" [string tolower [string map {CORE_ ""} $name]] $value $frozen]
  } else {
    pass [format "core %s %.2f um, as frozen" [string tolower [string map {CORE_ ""} $name]] $value]
  }
}

# Starting utilization
# Take the cell area from the synthesized netlist, which sized the core, because taps, scan and repair add to it later.
set cell_area 0.0
set cell_count 0
set channel [open $::env(CHECK_SYNTH)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell_name instance_name]} {
    if {$cell_name in {module}} {
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      fail "netlist cell $cell_name of $instance_name has no LEF view"
      continue
    }
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
    }
  }
}
close $channel
if {$cell_count == 0} {
  fail "no cells read from $::env(CHECK_SYNTH)"
}
set synth_area $cell_area
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend macros $inst
  }
}
# The outline is frozen, so the plan's 48% may rise with the synthesized area, but by no more than two points
set utilization [expr {100.0 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 50.0} {
  fail [format "starting utilization %.1f%%, above 50%%" $utilization]
} else {
  pass [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $synth_area $macro_area]
}

# Macro rows, pairs and orientation
set section_start $failures
set banks [dict create]
set tags [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index] && $master eq "fakeram_256x64"} {
    dict set banks $index $inst
  } elseif {[regexp {g_tag\\?\[(\d+)\\?\]} $name -> index] && $master eq "fakeram7_64x28"} {
    dict set tags $index $inst
  } else {
    fail "unexpected macro $name ($master)"
  }
}
if {[dict size $banks] != 16 || [dict size $tags] != 4} {
  fail "found [dict size $banks] data banks and [dict size $tags] tag ways, expected 16 and 4"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {[$box yMin] > $core_middle}]
  if {$index < 8} {
    set allowed {R0 MY}
    set row_ok $north
  } else {
    set allowed {MX R180}
    set row_ok [expr {!$north}]
  }
  if {!$row_ok} {
    fail "bank $index is in the wrong row"
  }
  if {[lsearch $allowed $orient] < 0} {
    fail "bank $index has orientation $orient, expected one of $allowed"
  }
  if {![$inst isFixed]} {
    fail "bank $index is not fixed"
  }
  if {$index < 8 && [dict exists $banks [expr {$index + 8}]]} {
    set below [[dict get $banks [expr {$index + 8}]] getBBox]
    if {[$below xMin] != [$box xMin]} {
      fail "bank [expr {$index + 8}] is not directly below bank $index"
    }
  }
}
section_pass $section_start "checked 16 data banks for row, column and orientation"

# Read pins face the band
set section_start $failures
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "rd_out\[0\]"} {
      set pin_y [lindex [$iterm getAvgXY] 2]
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$index < 8 && $pin_y > $middle} {
    fail "bank $index read data pins face north, away from the band"
  }
  if {$index >= 8 && $pin_y < $middle} {
    fail "bank $index read data pins face south, away from the band"
  }
}
section_pass $section_start "checked that read data pins face the band"

# Tag column in the west region
set section_start $failures
set bank_west [$core xMax]
dict for {index inst} $banks {
  set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
}
dict for {index inst} $tags {
  set box [$inst getBBox]
  if {[$box xMax] > $bank_west} {
    fail "tag way $index is not west of the data banks"
  }
  if {[$inst getOrient] ni {MY R180}} {
    fail "tag way $index has orientation [$inst getOrient], pins must face east"
  }
}
section_pass $section_start "checked 4 tag ways for the west column"

# Keep-outs around macros
# The flow keeps cells off a halo around each macro by cutting the rows there, so look for rows and cells in it.
# Read the settings files in order, so that the first to give a value wins
set settings_text ""
foreach path $settings {
  set channel [open $path]
  append settings_text [read $channel] \n
  close $channel
}
if {![regexp {MACRO_HALO\s*[:?]?=\s*([0-9.]+)} $settings_text -> halo_um] || $halo_um <= 0} {
  fail "the flow sets no macro halo"
  set halo_um 0
}
set halo [expr {round($halo_um * $dbu)}]
set keepouts {}
foreach macro $macros {
  set mbox [$macro getBBox]
  lappend keepouts [list [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
    [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}] [$macro getName]]
}
proc inside_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
set bad_rows 0
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox] $keepouts] ne ""} {
    incr bad_rows
  }
}
set bad_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [inside_keepout [$inst getBBox] $keepouts]
  if {$name ne ""} {
    incr bad_cells
    if {$bad_cells <= 3} {
      fail "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}
if {$bad_rows > 0 || $bad_cells > 0} {
  fail "$bad_rows rows and $bad_cells cells inside the ${halo_um} um keep-outs of the macros"
} else {
  pass "no row or cell inside the ${halo_um} um keep-outs of [llength $macros] macros"
}

# Pair channels
# The rows at the ends of a pair channel are reserved for the cells that drive the SRAM clock pins, so that the
# rest of the channel stays free for the banks' pin access. Only well taps, the data banks' fixed clock gates and
# fixed SRAM clock buffers may stand there.
set section_start $failures
set channels {}
set bank_channel [dict create]
foreach {left right} {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  if {[dict exists $banks $left] && [dict exists $banks $right]} {
    set left_box [[dict get $banks $left] getBBox]
    set right_box [[dict get $banks $right] getBBox]
    set channel [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax] "$left and $right"]
    lappend channels $channel
    dict set bank_channel $left $channel
    dict set bank_channel $right $channel
  }
}

# Find the clock gate that drives each data bank's clock pin
set bank_gates [dict create]
dict for {index inst} $banks {
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    dict set bank_gates $index [$driver getInst]
  }
}
set gate_names [lmap gate [dict values $bank_gates] {$gate getName}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 pair
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set master [$inst getMaster]
      set clock_cell [expr {[string match *_clock_buffer [$inst getName]] || [$inst getName] in $gate_names}]
      if {[$master getType] ne "CORE_WELLTAP" && !($clock_cell && [$inst isFixed])} {
        incr intruders
        if {$intruders <= 3} {
          fail "cell [$inst getName] ([$master getName]) stands in the pin channel between banks $pair"
        }
      }
    }
  }
}
if {[llength $channels] != 8} {
  fail "found [llength $channels] pin channels, expected 8"
} elseif {$intruders > 0} {
  fail "$intruders cells other than taps, bank clock gates and SRAM clock buffers in the pin channels"
}
section_pass $section_start "the 8 pin channels hold only taps, bank clock gates and SRAM clock buffers"

# Bank clock gates
# Each data bank's clock gate stands fixed in the site that the floorplan reserved for it, in its clock pin's row
# and between the pin and the middle of the pin channel, where the tap splits the two banks' boxes.
set section_start $failures
foreach index [lsort -integer [dict keys $banks]] {
  if {![dict exists $bank_gates $index]} {
    fail "bank $index clock pin is driven by no clock gate"
    continue
  }
  set gate [dict get $bank_gates $index]
  set box [$gate getBBox]
  lassign [[[dict get $banks $index] findITerm clk] getAvgXY] found pin_x pin_y
  set site_ok [expr {[$box yMin] <= $pin_y && [$box yMax] > $pin_y}]
  if {[dict exists $bank_channel $index]} {
    lassign [dict get $bank_channel $index] x0 y0 x1 y1 pair
    set middle [expr {($x0 + $x1) / 2}]
    set site_ok [expr {$site_ok && [$box xMin] >= min($pin_x, $middle) && [$box xMax] <= max($pin_x, $middle)}]
  }
  if {![$gate isFixed]} {
    fail "bank $index clock gate [$gate getName] is not fixed"
  }
  if {!$site_ok} {
    fail [format "bank %d clock gate %s stands off its reserved site beside the clock pin, at %.2f %.2f um" $index \
      [$gate getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
section_pass $section_start "the 16 data bank clock gates stand fixed in their reserved sites beside the clock pins"

# Pin sides
set expected_side [dict create req_ W tex_ E l2_ S s_axi_ N scan_ N clk N axi_clk N rst_n N axi_rst_n N]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  dict for {prefix edge} $expected_side {
    if {[string first $prefix $name] == 0 || $name eq $prefix} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set actual ""
  if {[$box xMin] <= [$die xMin]} { set actual W }
  if {[$box xMax] >= [$die xMax]} { set actual E }
  if {[$box yMin] <= [$die yMin]} { set actual S }
  if {[$box yMax] >= [$die yMax]} { set actual N }
  incr counted
  if {$actual ne $side} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name is on side '$actual', expected $side"
    }
  }
}
if {$misplaced == 0} {
  pass "$counted signal pins on their sides"
} else {
  fail "$misplaced of $counted pins off their side"
}

# Scan chains
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List a net and the nets that buffers repeat it onto, since repair may buffer the chain's long wires
proc buffered_nets {net} {
  set found [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch $found $output] < 0} {
            lappend found $output
            lappend next_frontier $output
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

set chain_count 0
set axi_chains 0
set core_chains 0
set chained 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match "SDF*" $master] && ![string match "spare_*" $name]} {
    incr scan_flops
  }
  if {[string match "DFF*" $master]} {
    if {![string match "*stage_first*" $name] && ![string match "*stage_second*" $name]} {
      incr plain_flops
    }
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flip-flops outside the synchronizers are not scan flip-flops"
} else {
  pass "every flip-flop outside the synchronizers is a scan flip-flop"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set visited [dict create]
  while {$net ne "NULL" && $length < 100000} {
    set next "NULL"
    foreach sink [buffered_nets $net] {
      foreach iterm [$sink getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
          set flop [$iterm getInst]
          if {![dict exists $visited [$flop getName]]} {
            dict set visited [$flop getName] 1
            incr length
            lappend domains [clock_root [[$flop findITerm CLK] getNet]]
            set next [[$flop findITerm QN] getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set ends_at_port [expr {$out ne "NULL" && [lsearch [buffered_nets $net] [$out getNet]] >= 0}]
  if {$length == 0 || !$ends_at_port} {
    fail "chain $chain: $length flops, ends at scan_out: $ends_at_port"
  } else {
    incr chain_count
    incr chained $length
    set roots [lsort -unique $domains]
    if {$roots eq "clk"} {
      incr core_chains
    } elseif {$roots eq "axi_clk"} {
      incr axi_chains
    } else {
      fail "chain $chain mixes or loses its clocks: $roots"
    }
    puts "     chain $chain: $length flops on $roots"
  }
}
if {$chain_count == 16 && $core_chains == 15 && $axi_chains == 1} {
  pass "16 chains from scan_in to scan_out, 15 on clk and 1 on axi_clk"
} else {
  fail "$chain_count chains complete, $core_chains on clk and $axi_chains on axi_clk"
}

if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flip-flops in the design"
} else {
  pass "all $scan_flops scan flip-flops outside the spare groups are on a chain"
}

# Spare groups
# A used spare is one that the spare map given by CHECK_SPARE_MAP lists, which the ECO writes
set used_spares [expr {[info exists ::env(CHECK_SPARE_MAP)] ? [read_spare_map $::env(CHECK_SPARE_MAP)] : {}}]
check_spare_groups $block $settings_text $used_spares 1

# Routing layers
if {![regexp {MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $settings_text -> top_layer] || $top_layer ne "M7"} {
  fail "the flow's top routing layer is not M7"
} else {
  pass "the flow routes signals on M1 to M7"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets held"
exit 0
