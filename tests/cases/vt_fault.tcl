# Database with too many SLVT cells for the physical report

set target_pct 40
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Count the standard cells, fillers, decaps and taps excluded
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Swap LVT and RVT cells to their SLVT twins until the share passes the target.
# After the leakage recovery most cells are RVT, and full-18's database had too few LVT cells left.
set needed [expr {int(ceil($target_pct / 100.0 * [llength $logic])) - $slvt}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $needed} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped < $needed} {
  error "vt_fault: swapped $swapped cells, needed $needed"
}
set share [expr {100.0 * ($slvt + $swapped) / [llength $logic]}]
puts [format "vt_fault: swapped %d LVT and RVT cells to SLVT, SLVT now %.1f%% of %d cells" $swapped $share [llength $logic]]

write_db $::env(FAULT_OUT)
puts "vt_fault: wrote $::env(FAULT_OUT)"
