# Netlist and scan chain lengths for the shift simulation

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
read_db $database
set block [ord::get_db_block]
puts "scan_netlist: $database"

# Write the netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

# Rename instances that share a name with a net, in memory only
# The clock tree's delay buffers can take their output net's name, which Verilog rejects in one scope.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $net_names $name]} {
    set suffix 0
    while {[$block findInst ${name}_cell$suffix] ne "NULL" || [dict exists $net_names ${name}_cell$suffix]} {
      incr suffix
    }
    $inst rename ${name}_cell$suffix
    incr renamed
  }
}
if {$renamed > 0} {
  puts "scan_netlist: renamed $renamed instances whose names are also net names"
}
write_verilog -remove_cells $physical $netlist
puts "scan_netlist: wrote $netlist without [llength $physical] physical-only masters"

# List the scan inputs and output ports that a net reaches through buffers and inverters
# Repair and hold fixing may put buffers, delay cells or inverter pairs on a chain's wires, so count inversions on the way.
proc reach {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier]} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst $inversions]
          continue
        }
        if {[regexp {^(BUF|HB)} $master]} {
          set step 0
        } elseif {[regexp {^INV} $master]} {
          set step 1
        } else {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend next_frontier [list $output [expr {$inversions + $step}]]
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

# Trace each chain from its scan input
set lengths {}
set inversion_counts {}
set failures 0
set visited [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set flops {}
    set ports {}
    foreach item [reach $net] {
      lassign $item kind target steps
      if {$kind eq "flop"} {
        lappend flops [list $target $steps]
      } elseif {[string match "scan_out*" $target]} {
        lappend ports [list $target $steps]
      }
    }
    if {[llength $flops] == 1} {
      lassign [lindex $flops 0] flop steps
      if {[dict exists $visited [$flop getName]]} {
        set end "a loop at [$flop getName]"
        break
      }
      dict set visited [$flop getName] $chain
      incr length
      incr inversions [expr {$steps + 1}]
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] > 1} {
      set end "a fork into [llength $flops] scan inputs"
    } elseif {[llength $ports] == 1} {
      lassign [lindex $ports 0] end steps
      incr inversions $steps
    } else {
      set end "[llength $ports] scan outputs"
    }
  }
  if {![regexp {^scan_out\[(\d+)\]$} $end -> end_chain]} {
    puts "scan_netlist: FAIL chain $chain: $length flops, then $end"
    incr failures
    continue
  }
  if {$end_chain != $chain} {
    puts "scan_netlist: chain $chain ends at $end, not at its own scan output"
  }
  puts "scan_netlist: chain $chain: $length flops, $inversions inversions, ends at $end"
  lappend lengths $length
  lappend inversion_counts [expr {$inversions % 2}]
}

# Count the scan flops on no chain, leaving out the spare groups' flops, which no chain takes
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "scan_netlist: $spare_flops spare flops left off the chains"
if {[dict size $visited] != $scan_flops} {
  puts "scan_netlist: FAIL [dict size $visited] of $scan_flops scan flops on the chains"
  incr failures
}
if {$failures > 0} {
  exit 1
}

# Write the lengths for the bench
set channel [open $chain_file w]
puts $channel "// Scan chain lengths and inversions, generated by scripts/scan_netlist.tcl from $database"
puts $channel "function automatic int chain_length(input int chain);"
puts $channel "  case (chain)"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $channel "    $chain: return [lindex $lengths $chain];"
}
puts $channel "    default: return 0;"
puts $channel "  endcase"
puts $channel "endfunction"
puts $channel "function automatic bit chain_inverts(input int chain);"
puts $channel "  case (chain)"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $channel "    $chain: return [lindex $inversion_counts $chain];"
}
puts $channel "    default: return 0;"
puts $channel "  endcase"
puts $channel "endfunction"
close $channel
puts "scan_netlist: $scan_flops scan flops on 16 chains, written to $chain_file"
exit 0
