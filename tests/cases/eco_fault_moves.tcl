# Swap ECO with a planted resize

# Resize one inverter, which changes its footprint, so the swap check must stop the stage
lassign [netlist_state] cells_before nets_before
set victim [lindex [get_cells -filter "ref_name == INVx1_ASAP7_75t_L"] 0]
puts "fault: resizing [get_full_name $victim] to INVx2"
replace_cell [get_full_name $victim] INVx2_ASAP7_75t_L
check_swaps_only $cells_before $nets_before
