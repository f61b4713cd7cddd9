# Parasitics and timing model of tl1 at one corner

source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set label [dict get {slow ss fast ff} $corner]
set out $::env(HANDOFF_DIR)
set spef $out/tl1_$label.spef
set model $out/tl1_$label.lib

# Load this corner's views alone.
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
read_views $corner final
read_db $::env(HANDOFF_DB)
puts "handoff_model: $::env(HANDOFF_DB) at [string toupper $label]"

# Read the functional constraints without input drivers.
# write_timing_model would count the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Extract with the kit's rules and read the result back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "handoff_model: wrote $spef"

# Write the model with port setup, hold and clock-to-output arcs
write_timing_model -library_name tl1_$label -cell_name tl1 $model
puts "handoff_model: wrote $model"
