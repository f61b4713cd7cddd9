# Deliberately bad floorplan for the floorplan check

read_db $::env(BUILD_DIR)/place/tl1_place.odb
set block [ord::get_db_block]

# Turn bank 3 so that its pins face away from its channel
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[3\\?\]\.u_data_bank\.u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

# Move tex_valid to the west edge
set pin [lindex [[$block findBTerm tex_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] / 2}] $width [expr {[[$block getDieArea] yMax] / 2 + $height}]

# Move a logic cell into the pin channel between banks 0 and 1
set left_box [[$block findInst {g_bank\[0\].u_data_bank.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$left_box xMax] + 4000}] [expr {([$left_box yMin] + [$left_box yMax]) / 2}]
    puts "floorplan_fault: moved [$inst getName] into the pin channel between banks 0 and 1"
    break
  }
}

# Move bank 4's clock gate ten rows off its reserved site, still fixed
set pin [[$block findInst {g_bank\[4\].u_data_bank.u_macro}] findITerm clk]
set gate [[[$pin getNet] getFirstOutput] getInst]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation $x [expr {$y - 10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$gate setPlacementStatus FIRM
puts "floorplan_fault: moved [$gate getName] ten rows off its site"

# Remove spare group 5 with its tie nets
foreach net [$block getNets] {
  if {[string match spare_05_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_05_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "floorplan_fault: removed spare group 5, $removed cells"

file mkdir build/ci
write_db build/ci/floorplan_fault.odb
puts "floorplan_fault: wrote build/ci/floorplan_fault.odb"
