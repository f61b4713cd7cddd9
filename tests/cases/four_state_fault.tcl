# Four-state fault: an open reset input behind s_axi_bvalid

read_db $::env(FOUR_STATE_DB)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Follow the port back through buffers and inverters to its register
set port s_axi_bvalid
set net [[$block findBTerm $port] getNet]
set register [driver $net]
while {$register ne "" && [regexp {^(BUF|INV|HB)} [[$register getMaster] getName]]} {
  set register [driver [[$register findITerm A] getNet]]
}
if {$register eq "" || ![is_flop $register]} {
  error "no register drives $port"
}
puts "four_state_fault: $port comes from [$register getName]"

# Collect the AXI domain's reset nets: the synchronizer's decode and the buffers and inverters after it
set reset_nets [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[string match "u_axi_reset_sync.stage_second*" [$inst getName]]} {
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend frontier [output_net [$iterm getInst]]
      }
    }
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "" || [dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [output_net $inst]
    }
  }
}
if {[dict size $reset_nets] == 0} {
  error "no reset nets after u_axi_reset_sync"
}
puts "four_state_fault: [dict size $reset_nets] reset nets in the AXI domain"

# Open the reset input nearest to the register's D pin
set frontier [list [$register findITerm D]]
set seen [dict create]
set opened ""
while {[llength $frontier] && $opened eq ""} {
  set iterm [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[dict exists $reset_nets [$net getName]]} {
    set opened $iterm
    break
  }
  set inst [driver $net]
  if {$inst eq "" || [is_flop $inst] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend frontier $input
    }
  }
}
if {$opened eq ""} {
  error "no reset input in the logic before [$register getName]"
}
set inst [$opened getInst]
puts "four_state_fault: opened pin [[$opened getMTerm] getName] of [$inst getName] ([[$inst getMaster] getName]),\
  which took reset net [[$opened getNet] getName]"
$opened disconnect

write_db $::env(FOUR_STATE_FAULT_DB)
puts "four_state_fault: wrote $::env(FOUR_STATE_FAULT_DB)"
