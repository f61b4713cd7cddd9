# Read-path slack of each data bank

source flow/common.tcl
set database $::env(BANK_DB)
set report $::env(BANK_REPORT)
set spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]

# Fail on a missing input before the views are read
file delete -force $report
if {![file exists $database]} {
  error "bank_slack: database $database does not exist"
}
if {$spef ne "" && ![file exists $spef]} {
  error "bank_slack: SPEF $spef does not exist"
}
read_views slow final
read_db $database
set block [ord::get_db_block]

# Find the banks by master and number
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DATA_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 16} {
  error "bank_slack: found [dict size $banks] data banks, expected 16"
}

# Propagate the clocks once a tree drives the banks, and keep them ideal on a placed database.
# A bank's clock gate stands between its pin and the tree, so the clock net is taken at the gate's input.
set clock_net [[[dict get $banks 0] findITerm $::env(MACRO_CLOCK_PIN)] getNet]
if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"} {
  set gate [[$clock_net getFirstOutput] getInst]
  if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
    set clock_net [[$gate findITerm CLK] getNet]
  }
}
if {$clock_net eq "NULL"} {
  error "bank_slack: bank 0 has no clock"
}
set tree [expr {[llength [$clock_net getBTerms]] == 0}]
if {$tree} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}

# Read the SPEF, or estimate from the placement
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} else {
  if {$tree} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set source "placement estimates"
}
puts "bank_slack: $database at SS, $source, $clocks"

# Take the worst setup path into the address pins and out of the read data of a bank
proc worst_slack {index kind args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "bank_slack: bank $index has no timed $kind path"
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

# Tabulate the banks
set rows {}
set worst_address ""
set worst_read ""
foreach index [lsort -integer [dict keys $banks]] {
  set name [[dict get $banks $index] getName]
  set address_pins [get_pins -quiet "$name/addr_in*"]
  set read_pins [get_pins -quiet "$name/rd_out*"]
  if {[llength $address_pins] == 0 || [llength $read_pins] == 0} {
    error "bank_slack: bank $index shows no address or read data pins"
  }
  set address [worst_slack $index address -to $address_pins]
  set read [worst_slack $index read -from [get_pins "$name/$::env(MACRO_CLOCK_PIN)"] -through $read_pins]
  lappend rows "   * - $index" [format "     - %.1f" $address] [format "     - %.1f" $read]
  puts [format "bank_slack: bank %2d  address %7.1f ps  read %7.1f ps" $index $address $read]
  if {$worst_address eq "" || $address < $worst_address} {
    set worst_address $address
  }
  if {$worst_read eq "" || $read < $worst_read} {
    set worst_read $read
  }
}
puts [format "bank_slack: worst address slack %.1f ps, worst read slack %.1f ps" $worst_address $worst_read]

# Write the table as reStructuredText
set channel [open $report w]
puts $channel ".. Worst setup slack at SS of each data bank on [file tail $database], $source, $clocks"
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 20 40 40"
puts $channel ""
puts $channel "   * - Bank"
puts $channel "     - Address path slack (ps)"
puts $channel "     - Read path slack (ps)"
puts $channel [join $rows \n]
close $channel
puts "bank_slack: wrote $report"
