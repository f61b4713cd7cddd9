# Timing ECO on the routed tl1

source flow/common.tcl
source flow/hold.tcl
source flow/clock.tcl
source flow/detail.tcl
set out $::env(BUILD_DIR)/eco
file mkdir $out

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "recover"}]

# Extract the routed wires
extract_stage $source $out/tl1_routed.spef

# Name the functional mode before the corners are made.
# OpenSTA deletes an unnamed default mode when a second mode is made, and with it the corners' timing.
set_mode func

# Read the recovered route at the slow and fast corners
open_stage $source {slow fast}

# Time shift mode at the fast corner too, where its hold is shortest.
# The scene comes before the wire settings: made after them, it stopped hold repair on an assertion in the
# parasitics estimator.
set_mode shift
define_scene shift_fast -mode shift -liberty [concat [lmap lib [get_libs *_FF_*] {get_name $lib}] $::env(DATA_MACRO) $::env(TAG_MACRO)]

# Time hold at FF without input drivers too, as the global route stage does
set_mode func
set ideal_sdc [define_ideal_driver_scene $out]

# Annotate the extracted wires in every scene, again after any edit of the netlist
proc annotate_wires {} {
  foreach scene {slow fast shift_fast fast_ideal} {
    read_spef -corner $scene $::out/tl1_routed.spef
  }
}

# Annotate the wires ahead of the constraints and again after them, as sign-off and the recovery stage do.
# The port budgets count from the mean clock arrival that the SDC asks for as it is read, and with the SDC read
# first full-18's recovered database read -4.0 ps of setup at SS here, where the recovery stage read +10.6 ps.
annotate_wires

# Read the functional constraints, with scan_en freed.
# Constraints go to the mode of the command scene, which set_mode alone does not move back.
set_mode func
sta::set_cmd_scene [sta::find_scene slow]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
free_scan_enable

# Read the shift constraints, with scan_en freed as well, since a clock gate whose test enable is held at 1
# passes no edge in OpenSTA. The SDC helper counts the shift mode's input delays as second ones on the same
# ports and refuses them, so its record starts afresh for this mode.
set_mode shift
sta::set_cmd_scene [sta::find_scene shift_fast]
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_ideal_driver_constraints $ideal_sdc
sta::set_cmd_scene [sta::find_scene slow]
annotate_wires

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# Compare the timer with sign-off's on a signed-off database, and stop
source flow/offset.tcl
if {[info exists ::env(ECO_OFFSET_FACTS)]} {
  lassign [compare_endpoint_slacks "eco offset" slow $::env(ECO_OFFSET_FACTS) $::env(RECOVER_OFFSET_ENDPOINTS) $out/offset_slow.tsv] least median most reference timer
  set worst [expr {max(abs($least), abs($most))}]
  if {$worst > $::env(ECO_TIMER_AGREEMENT_PS)} {
    error [format "eco offset: the stage's timer differs from sign-off's by up to %.2f ps at SS, more than %.1f ps" $worst $::env(ECO_TIMER_AGREEMENT_PS)]
  }
  puts [format "eco offset: the stage's timer agrees with sign-off's within %.2f ps at SS (at most %.1f ps)" $worst $::env(ECO_TIMER_AGREEMENT_PS)]
  exit
}

# Stop unless the timer reads the recovery stage's setup slack on the same database, since repair swaps chosen
# on another reading would go to the wrong paths. The recovery stage's own offset to sign-off is measured by
# make recover-offset.
set recovered $::env(BUILD_DIR)/recover/endpoints_slow.tsv
if {$source eq "recover"} {
  if {![file exists $recovered]} {
    error "eco: $recovered does not exist, so the timer cannot be compared with the recovery stage's"
  }
  lassign [compare_endpoint_slacks "eco: timer against the recovery stage" slow $recovered $::env(RECOVER_OFFSET_ENDPOINTS) $out/agreement_slow.tsv] least median most
  set worst [expr {max(abs($least), abs($most))}]
  if {$worst > $::env(ECO_TIMER_AGREEMENT_PS)} {
    error [format "eco: the stage's timer differs from the recovery stage's by up to %.2f ps at SS, more than %.1f ps" $worst $::env(ECO_TIMER_AGREEMENT_PS)]
  }
}

# Print setup and hold in each scene, and the electrical misses
proc report_scenes {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s in %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
report_scenes "eco: routed"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_routed.txt

# Give each cell's master and place, and each signal net's pins
proc netlist_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
  }
  return [list $cells $nets]
}

# Legalize the cells that are new or changed since a netlist state, with every other cell locked for the step
proc legalize_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fail on any change other than a swap between threshold-voltage twins, and give the number of swaps.
# The swap ECO keeps the routed wires, so a moved, added or resized cell would be left unrouted.
proc check_swaps_only {cells_before nets_before} {
  lassign [netlist_state] cells nets
  set swaps 0
  dict for {name state} $cells {
    if {![dict exists $cells_before $name]} {
      error "eco: $name was added, which the swap ECO may not do"
    }
    lassign [dict get $cells_before $name] master location
    if {[lindex $state 1] ne $location} {
      error "eco: $name moved, which the swap ECO may not do"
    }
    if {[lindex $state 0] ne $master} {
      if {[regsub {_(SL|L|R)$} [lindex $state 0] {}] ne [regsub {_(SL|L|R)$} $master {}]} {
        error "eco: $name changed from $master to [lindex $state 0], not a threshold-voltage twin"
      }
      incr swaps
    }
  }
  if {[dict size $cells] != [dict size $cells_before] || $nets ne $nets_before} {
    error "eco: the swap ECO removed a cell or changed a net"
  }
  return $swaps
}

# Repair in the way that the settings choose, or by the moves file that a fault case names
source [expr {[info exists ::env(ECO_MOVES_FILE)] ? $::env(ECO_MOVES_FILE) : "flow/eco_$::env(ECO_MOVES).tcl"}]

report_vt_mix eco
write_stage eco
