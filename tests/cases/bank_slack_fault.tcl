# Database with one data bank's read data cut off, for the bank slack table

set bank 5
read_db $::env(FAULT_DB)

# Disconnect every read data pin of the bank
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(DATA_MACRO) || ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] || $index != $bank} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr cut
    }
  }
}
if {$cut == 0} {
  error "bank_slack_fault: bank $bank has no connected read data pin"
}
puts "bank_slack_fault: disconnected $cut read data pins of bank $bank"

write_db $::env(FAULT_OUT)
puts "bank_slack_fault: wrote $::env(FAULT_OUT)"
