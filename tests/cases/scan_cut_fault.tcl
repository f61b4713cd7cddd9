# Scan chain fault: one chain cut in the middle

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the first scan flip-flop, by name, whose scan input comes straight from another one's output
set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set cut $input
      break
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "no scan input driven by another scan flip-flop"
}

# Leave its scan input open
puts "scan_cut_fault: opened pin SI of [[$cut getInst] getName], which took [[$cut getNet] getName]"
$cut disconnect
write_db $::env(SCAN_FAULT_DB)
puts "scan_cut_fault: wrote $::env(SCAN_FAULT_DB)"
