# Scan chain fault: two scan outputs swapped

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the input of the buffer that drives a scan output
proc port_buffer_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no buffer drives $port"
}

# Swap the ends of chains 3 and 8
set first [port_buffer_input "scan_out\[3\]"]
set second [port_buffer_input "scan_out\[8\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_swap_fault: scan_out\[3\] now ends chain 8 and scan_out\[8\] ends chain 3"

write_db $::env(SCAN_FAULT_DB)
