# Failing setup endpoints of a stage

source flow/common.tcl
set stage $::env(PATHS_STAGE)
set table $::env(PATHS_TABLE)
file delete -force $table

# Read the stage at SS as sign-off does, with scan_en held at 0
open_stage $stage slow
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route globally again for the wire estimates, or estimate from the placement before the tree
if {$::clock_tree_built} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Read the constraints again over the wires, as sign-off does, since the port budgets count from the register
# nearest the mean clock arrival that the SDC finds as it is read
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts [format "path_classes: %s at SS, %s, setup WNS %.1f ps, TNS %.1f ps" $stage $wires \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Name a path's start or end: a port, or an instance's pin
proc point_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# Write each failing endpoint's worst path with its clocks, cell count and cell delay, in the timer's ps
set channel [open $table w]
puts $channel "endpoint\tstartpoint\tstart_clock\tend_clock\tslack_ps\tcells\tcell_delay_ps"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set cells 0
  set cell_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $channel [format "%s\t%s\t%s\t%s\t%.2f\t%d\t%.1f" [point_name [get_property $end endpoint]] \
    [point_name [get_property $end startpoint]] [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] [get_property $end slack] $cells $cell_delay]
  incr count
}
close $channel
puts "path_classes: wrote $count failing endpoints to $table"
