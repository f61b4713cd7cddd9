# Final views of tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/final
file mkdir $out

# Read the routed database, or its timing ECO, at the slow and fast corners
open_stage $::env(FINAL_SOURCE) {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill the reserved SRAM clock sites around the bank clock gates and the tag ways' buffers.
# The hard blockages that keep logic out of the pin channels kept the fill out too, and in full-8 the n-wells
# of the 16 cells beside the bank clock pins reached no tap across the empty sites. Plain fillers carry only the
# rails, so they go in after routing without new wires. The supply check connects them, which full-9 left out.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set before [llength [$block getInsts]]
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
check_supplies
puts "final: [expr {[llength [$block getInsts]] - $before}] fillers in the reserved SRAM clock sites"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_stage final
write_def $out/tl1_final.def
write_abstract_lef $out/tl1_final.lef

# Write the scan netlist without the cells that have no function
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/tl1_final.v

# Fail on any pin, wire or via above the top routing layer, which the compute unit keeps for its grid
set definition [open $out/tl1_final.def]
set text [read $definition]
close $definition
set above [regexp -all {\m(M8|M9|V7|V8|VIA78|VIA89)\M} [string range $text [string first "\nPINS " $text] end]]
if {$above} {
  error "the layout has $above shapes above $::env(MAX_ROUTING_LAYER)"
}
puts "final: no wire or via above $::env(MAX_ROUTING_LAYER)"

# Extract parasitics and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/tl1_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/tl1_final.spef
}

# Report timing at both corners, area and power
report_stage_timing final
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set summary [format "final at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  puts $summary
  exec echo $summary >> $out/timing_summary.txt
  report_checks -scenes $corner -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$corner.txt
}
report_to $out/clock_skew.txt {report_clock_skew}
report_to $out/clock_latency.txt {report_clock_latency}
report_to $out/area.txt {report_design_area}
report_to $out/cell_usage.txt {report_cell_usage}
report_to $out/power.txt {report_power -scene slow}
puts "final: [exec cat $out/area.txt]"

# Stream out the layout with the kit's cell layouts
exec $::env(PYTHON_EXE) flow/stream.py $out/tl1_final.def $out/tl1_final.gds \
  $::env(TECH_LEF) {*}$::env(FINAL_LEFS) {*}$::env(MACRO_LEFS) -- {*}$::env(STD_GDS)
puts "final: wrote $out/tl1_final.gds"
