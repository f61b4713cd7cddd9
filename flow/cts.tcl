# Clock tree of tl1

source flow/common.tcl
source flow/hold.tcl
source flow/clock.tcl
set out $::env(BUILD_DIR)/cts
file mkdir $out

# Read the placement at the slow and fast corners
open_stage place {slow fast}
read_constraints $::env(SDC_FUNC)
free_scan_enable
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks run, rather than at the platform's mean
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the tag ways' clock pins and the data banks' clock gates off clk while the tree is built, since the tree
# builder would give the SRAMs a macro tree of their own that clocked the banks up to 120 ps after the registers
# around them. A bank's pin stays on its gate, which the floorplan fixed beside it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [macro_clock_input $inst]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
set gated [llength [lsearch -all [lmap pin $macro_clock_pins {[$pin getMTerm] getName}] CLK]]
puts "cts: [llength $macro_clock_pins] SRAM clock inputs, $gated of them clock gates, taken off the clock while the tree is built"

# Copy each clock gate whose registers spread too far, so that the tree builder sees compact groups
set copies [split_clock_gates $::env(CLOCK_GATE_SPAN)]
puts "cts: $copies clock gate copies for groups of registers wider than $::env(CLOCK_GATE_SPAN) um"

# Repair the enables that now reach the copies across the array.
# Some come from one small inverter, which gave 920 ps of slew at the farthest copy.
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Build one tree for each clock, with its buffers kept off the macros.
# The clock pins stand above the north banks, so the root buffers are legalized into the band below them.
# The tree builder groups the clock gates' clock pins apart from the registers, 84 um wide unless told, which
# left a gate 70 um from its leaf buffer, so their groups are held to the width of the register groups.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -macro_clustering_max_diameter $::env(CLOCK_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets -obstruction_aware
set_propagated_clock [all_clocks]

# Bring the leaf buffers that stand far from their registers onto them
set centred [centre_clock_leaves $::env(CLOCK_LEAF_REACH)]
puts "cts: $centred leaf buffers farther than $::env(CLOCK_LEAF_REACH) um from their sinks moved onto them"

# Give each register that the tree builder left far from its driver a leaf buffer
set far_sinks [buffer_far_clock_sinks $::env(CLOCK_SINK_REACH)]
puts "cts: $far_sinks clock sinks farther than $::env(CLOCK_SINK_REACH) um from their driver given a leaf buffer"

# Give each tag way's clock pin a buffer of its own, and hang each data bank's clock gate, on the ungated leaf
# with the nearest driver
buffer_macro_clocks
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Delay the clock gates whose registers arrive early
set ::clock_tree_built 1
estimate_parasitics -placement
balance_clock_gates clk $::env(CLOCK_STAGE_PS)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Move the clock gates of late port registers up the tree
estimate_parasitics -placement
set advanced [advance_clock_gates clk $::env(CLOCK_STAGE_PS)]
puts "cts: $advanced clock gates of late port registers moved up the tree"

# Move the leaf buffers of late lone port registers up the tree
estimate_parasitics -placement
set advanced [advance_port_leaves clk $::env(CLOCK_STAGE_PS)]
puts "cts: $advanced leaf buffers of late port registers moved up the tree"

# Delay axi_clk's tree to the mean arrival of clk's registers at the slow corner.
# The two pins arrive aligned and their domains share timed paths, but axi_clk's few registers give it a shallow tree.
estimate_parasitics -placement
proc clock_offset {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}
proc delay_stage {number x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [get_nets axi_clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name axi_clk_delay_stage_$number -net_name axi_clk_delay_$number
  estimate_parasitics -placement
}
lassign [[[lindex [[$block findNet axi_clk] getITerms] 0] getInst] getLocation] root_x root_y
set step [expr {[[[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] getWidth] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set offset [clock_offset]
puts [format "cts: clk leads axi_clk by %.1f ps" $offset]

# Measure a stage beside the root, then line up the rest side by side in its row so that the chain's wires stay short.
# The first stage takes the port's long wire off the root buffer, so the second one gives the delay of a stage.
delay_stage 0 $root_x $root_y
set before [clock_offset]
delay_stage 1 [expr {$root_x - $step}] $root_y
set offset [clock_offset]
set stage_delay [expr {$before - $offset}]
if {$stage_delay <= 0} {
  error "a delay stage on axi_clk adds no delay"
}
set stages [expr {2 + int(floor($offset / $stage_delay))}]
for {set number 2} {$number < $stages} {incr number} {
  delay_stage $number [expr {$root_x - $number * $step}] $root_y
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement
set offset [clock_offset]
puts [format "cts: %d delay stages of %.1f ps, clk leads by %.1f ps" $stages $stage_delay $offset]

# Add a stage at a time while clk still leads by more than half a stage
while {$offset > $stage_delay / 2.0 && $stages < 40} {
  set head [[[lindex [[$block findNet axi_clk] getITerms] 0] getInst] getLocation]
  delay_stage $stages [expr {[lindex $head 0] - $step}] [lindex $head 1]
  incr stages
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  estimate_parasitics -placement
  set offset [clock_offset]
  puts [format "cts: %d delay stages, clk leads by %.1f ps" $stages $offset]
}
foreach corner {slow fast} {
  puts [format "cts: mean register latency at %s, clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
estimate_parasitics -placement
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Read the constraints again, so that the port budgets count from the tree's mean arrival
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: after the tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_to $out/clock_skew_tree.txt {report_clock_skew}
write_db $out/tl1_tree.odb

# Keep the spare flip-flops out of repair, now that the tree has taken them as sinks
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair setup, then hold at both corners with the delay cells that the placement stage leaves out
unset_dont_use [get_lib_cells -quiet [lmap cell $::env(HOLD_BUFFERS) {string cat */ $cell}]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
puts "cts: [hold_input_nets 0] nets after the data inputs kept out of hold repair, which the global route stage pads"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
hold_input_nets 1
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose
check_supplies
check_constraints $out/check_setup.txt

# Report timing at both corners and the tree
estimate_parasitics -placement
report_stage_timing cts
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts: at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  report_checks -scenes $corner -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$corner.txt
}
report_vt_mix cts
report_to $out/clock_skew.txt {report_clock_skew}
report_to $out/clock_latency.txt {report_clock_latency}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach corner {slow fast} {
      report_checks -from [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] -scenes $corner -path_delay max \
        -format full_clock_expanded -digits 1 >> $out/macro_clock.txt
    }
  }
}
report_macro_clocks $out/macro_clock_pins.txt
foreach line [split [string trim [exec cat $out/macro_clock_pins.txt]] \n] {
  puts "cts: $line"
}
report_to $out/area.txt {report_design_area}
report_to $out/cell_usage.txt {report_cell_usage}
puts "cts: [exec cat $out/area.txt]"
write_stage cts
