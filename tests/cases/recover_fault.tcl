# Planted swap across the recovery guard

# Find a candidate just above the guard whose swap alone takes a path through it under the guard
set victim ""
set tried 0
foreach {name master twin} $candidates {
  set slack [dict get $slack_before $name]
  if {$slack < $guard || $slack > $guard + 5 || [worst_through [dict get $drivers $name]] < $guard} {
    continue
  }
  incr tried
  swap_to $name $twin
  set crossed [through_slack $name]
  swap_to $name $master
  if {$crossed < $guard} {
    set victim [list $name $master $twin]
    break
  }
}
if {$victim eq ""} {
  error "recover_fault: none of $tried candidates within 5 ps above the guard crosses it when swapped"
}
puts [format "recover_fault: planting %s from %s to %s, %.2f ps through it before, %.2f ps with the swap, guard %.2f ps, %d candidates tried" \
  $name $master $twin $slack $crossed $guard $tried]

# Hand the planted swap to the stage's check as a batch of one
try_batch $victim
set now [[[$block findInst $name] getMaster] getName]
if {[dict exists $swapped $name] || $now ne $master} {
  error "recover_fault: the check accepted the planted swap, $name is $now"
}
puts [format "recover_fault: the check refused the planted swap (%s), %s is %s again at %.2f ps" \
  [lindex [dict get $refused $name] 0] $name $now [through_slack $name]]
