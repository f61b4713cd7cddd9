# Final views of tl1_eco1

# Write the routed ECO database's views as flow/final.tcl does for tl1, under the same file names, so that the
# project's scripts and sign-off read either level alike. Fill, taps and the reserved clock buffer sites stay as
# release 1.1 left them, since they are base layers.
# Inputs: ECO_ROUTED (the spliced database) and ECO_FINAL_DIR (this step's folder).

source flow/common.tcl
set out $::env(ECO_FINAL_DIR)
file mkdir $out
read_views {slow fast}
read_db $::env(ECO_ROUTED)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Check that no cell moved and every supply pin is on its net
check_placement -verbose
check_supplies

# Write the database, DEF, abstract and netlist before extraction
write_db $out/tl1_final.odb
puts "final: wrote $out/tl1_final.odb"
write_def $out/tl1_final.def
write_abstract_lef $out/tl1_final.lef
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/tl1_final.v

# Fail on any pin, wire or via above the top routing layer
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
file delete $out/timing_summary.txt
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set summary [format "final at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  puts $summary
  exec echo $summary >> $out/timing_summary.txt
  report_checks -scenes $corner -path_delay min_max -format full_clock_expanded -digits 1 > $out/worst_$corner.txt
}

# Report the stride unit's paths through the tapped registers and into the gated register
set stride_report [open $out/stride_paths.txt w]
puts $stride_report [format "%-56s %10s %10s" "through" setup_ss_ps hold_ff_ps]
foreach line [split [exec cat $::env(ECO_DIR)/eco_nets.txt] \n] {
  if {[lindex $line 0] ne "tapped"} {
    continue
  }
  set net [$block findNet [lindex $line 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set setup [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast] 0] slack]
  puts $stride_report [format "%-56s %10.1f %10.1f" $pin $setup $hold]
}
close $stride_report
report_checks -scenes slow -path_delay max -to [get_pins -of_objects [get_cells u_pfctl.u_stride.candidate_valid*] -filter "direction == input"] \
  -format full_clock_expanded -digits 1 > $out/candidate_valid_setup.txt
puts [exec cat $out/stride_paths.txt]
report_to $out/area.txt {report_design_area}
report_to $out/power.txt {report_power -scene slow}
puts "final: [exec cat $out/area.txt]"

# Stream out the layout with the kit's cell layouts
exec $::env(PYTHON_EXE) flow/stream.py $out/tl1_final.def $out/tl1_final.gds \
  $::env(TECH_LEF) {*}$::env(STD_LEFS) {*}$::env(MACRO_LEFS) -- {*}$::env(STD_GDS)
puts "final: wrote $out/tl1_final.gds"
