# Read-path slack of each data bank

source flow/common.tcl
set database $::env(BANK_DB)
set report $::env(BANK_REPORT)
read_views
read_db $database
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
  set source "parasitics from $::env(BANK_SPEF)"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
puts "bank_slack: $database, $source"

# Find the banks by master and number
set banks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DATA_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index [$inst getName]
  }
}
if {[dict size $banks] != 16} {
  error "found [dict size $banks] data banks, expected 16"
}

# Take the worst setup path into the address pins and out of the read data of each bank
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no timed path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set channel [open $report w]
puts $channel "bank  address_in_ps  read_out_ps"
foreach index [lsort -integer [dict keys $banks]] {
  set name [dict get $banks $index]
  set address [worst_slack -to [get_pins "$name/addr_in*"]]
  set read [worst_slack -from [get_pins "$name/clk"] -through [get_pins "$name/rd_out*"]]
  set line [format "%4d  %13.1f  %11.1f" $index $address $read]
  puts $channel $line
  puts "bank_slack: $line"
}
close $channel
puts "bank_slack: wrote $report"
