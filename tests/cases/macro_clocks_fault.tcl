# Bank clock gates that the timer cannot pass

source flow/common.tcl
source flow/clock.tcl
set out $::env(BUILD_DIR)/faults
file mkdir $out

# Read the clock tree stage's database as the stage leaves it
open_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set missed 0

proc expect_failure {name expected body} {
  global missed
  if {[catch {uplevel 1 $body} message]} {
    if {[string match $expected $message]} {
      puts "macro_clocks_fault: $name failed as it should: $message"
      return
    }
    puts "macro_clocks_fault: $name failed with another message: $message"
  } else {
    puts "macro_clocks_fault: $name PASSED on a bad input"
  }
  incr missed
}

# Find the clock gate of one data bank
proc bank_gate {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "g_bank\[$bank\].u_data_bank.u_macro"} {
      return [macro_clock_gate $inst]
    }
  }
  error "macro_clocks_fault: no data bank $bank"
}

# Check the good database first
report_macro_clocks $out/macro_clock_pins_good.txt
puts "macro_clocks_fault: the stage's database passes"

# Hold bank 4's test enable at 1, which passes no clock edge in the timer
set gate [bank_gate 4]
set_case_analysis 1 [get_pins "[$gate getName]/SE"]
expect_failure "held test enable" "*has no arrival of clk at the*" {
  report_macro_clocks $out/macro_clock_pins_held.txt
}
unset_case_analysis [get_pins "[$gate getName]/SE"]

# Disable bank 9's enable check
set gate [bank_gate 9]
set_disable_timing -from CLK -to ENA [get_cells [$gate getName]]
expect_failure "disabled enable check" "*has no setup check*" {
  report_macro_clocks $out/macro_clock_pins_disabled.txt
}

if {$missed} {
  puts "macro_clocks_fault: $missed bad inputs passed"
  exit 1
}
puts "macro_clocks_fault: the SRAM clock report failed on each bad input"
