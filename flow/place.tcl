# Placement of tl1

source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
set out $::env(BUILD_DIR)/place
file mkdir $out

# Read the floorplan and constraints
open_stage floorplan
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Buffer the ports before placement, which then places the buffers beside their pins.
# buffer_ports skips inputs under case analysis, so scan_en and scan_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Place globally, driven by timing.
# A site of padding on each side of every cell leaves the router room for pin access on M1 and M2, where the
# first detailed route without it ended its first pass with 43,212 violations, most of them M2 end-of-line keep-outs.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(GLOBAL_PADDING) -pad_right $::env(GLOBAL_PADDING)

# Stitch the chains along the placed flops, then check that the scan ports are timed
stitch_scan_chains

# Buffer the scan inputs, which had no chain yet when the ports were buffered.
# full-4 left scan_in[7] driving its first flip-flop straight from the pin, which sign-off's electrical check fails.
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || [lsearch -not -glob $cells BUF*] < 0} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_in_${chain}_port_buffer -net_name scan_in_${chain}_buffered
}
check_constraints $out/check_setup.txt

# Place the spare groups over the placed logic, after the chains so that none takes a spare flip-flop.
# Connect their supplies first, since global_connect skips a cell that may not be touched. Then keep the
# gates and tie nets out of every later repair. The flip-flops stay free until the clock tree is
# built, since the tree builder stops on a register that it may not touch.
set groups [place_spare_groups $out/spare_groups.txt]
global_connect
set spares {}
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
    continue
  }
  lappend spares [$inst getName]
  if {[[$inst getMaster] isSequential]} {
    incr spare_flops
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match $::env(SPARE_PREFIX)_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "place: $groups spare groups of [llength $spares] cells, $spare_flops of them flip-flops"

# Repair slew, capacitance and fanout with scan_en free, then legalize
estimate_parasitics -placement
free_scan_enable
repair_design

# Widen the legalizer's search, because a crowded band can push a staging flop about 46 um from its
# global position, beyond the default window of 500 sites and 100 rows.
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Fix the spare cells where the legalizer put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_supplies
check_grid place

# Report timing, clocks, utilization and threshold voltages
estimate_parasitics -placement
report_stage_timing place
report_to $out/clocks.txt {report_clock_properties}
report_to $out/area.txt {report_design_area}
report_to $out/cell_usage.txt {report_cell_usage}
report_to $out/spare_power.txt {report_power -instances [get_cells $spares]}
puts "place: [exec cat $out/area.txt]"
report_vt_mix place
write_stage place
