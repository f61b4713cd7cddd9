# Spare group check after an ECO

# Hold the spare groups of a final database against the ECO's spare map. The other floorplan targets are for
# the placed database, where fill and the tree's buffers do not stand yet, so check_floorplan.tcl keeps them.
# The farthest cell from a group is not judged here, since the tree's macro clock buffers came after the groups.

set failures 0
source [file join [file dirname [info script]] spare_groups.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check_spares: $::env(CHECK_DB) against $::env(CHECK_SPARE_MAP)"
set settings_text ""
foreach path $::env(CHECK_SETTINGS) {
  set channel [open $path]
  append settings_text [read $channel] \n
  close $channel
}
check_spare_groups $block $settings_text [read_spare_map $::env(CHECK_SPARE_MAP)] 0
if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: all spare groups held"
exit 0
