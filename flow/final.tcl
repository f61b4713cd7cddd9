# Final views of tl1

source flow/common.tcl
set out $::env(BUILD_DIR)/final
file mkdir $out

# Read the routed database at the slow and fast corners
open_stage route {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_stage final
write_def $out/tl1_final.def
write_verilog $out/tl1_final.v

# Extract parasitics and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/tl1_final.spef
report_stage_timing final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -digits 1 > $out/worst_$corner.txt
}
report_to $out/area.txt {report_design_area}
report_to $out/power.txt {report_power}

# Stream out the layout with the kit's cell layouts
exec $::env(PYTHON_EXE) flow/stream.py $out/tl1_final.def $out/tl1_final.gds \
  $::env(TECH_LEF) {*}$::env(STD_LEFS) {*}$::env(MACRO_LEFS) -- {*}$::env(STD_GDS)
puts "final: wrote $out/tl1_final.gds"
