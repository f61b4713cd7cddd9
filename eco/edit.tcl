# Page rule netlist edit

# Wire the in-page bit of release 1.2 from spare cells into release 1.1's final database. The registers and nets
# are found by query, the spares by distance from their inputs. No cell is added, removed or moved.
# Inputs: ECO_START (release 1.1's final database) and ECO_DIR (this step's folder).
# Outputs: tl1_edit.odb and tl1_edit.def, eco_nets.txt for the route step and spare_map.txt for the hand-off.

source flow/common.tcl
set out $::env(ECO_DIR)
file mkdir $out
read_views slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stride u_pfctl.u_stride

# Find a register by its RTL name and give its instance
proc find_register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "edit: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc register_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "edit: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tap the registers' inverted outputs
# Every flip-flop of the kit has QN alone, so the cone below is written for the inverted register values.
set signal [dict create]
set place [dict create]
foreach {prefix register first count} [list line sum_line 0 5 offset sum_offset 0 5 high sum_offset 5 13] {
  for {set bit 0} {$bit < $count} {incr bit} {
    set inst [find_register "$stride.$register\[[expr {$first + $bit}]\]"]
    dict set signal ${prefix}_inverted_$bit [register_net $inst QN]
    dict set place ${prefix}_inverted_$bit [centre $inst]
  }
}
set valid_register [find_register "$stride.candidate_valid"]
set valid_data [register_net $valid_register D]
dict set signal valid_data $valid_data
dict set place valid_data [centre $valid_register]
puts "edit: tapped [dict size $signal] nets of $stride"

# Cone of the in-page bit
# The candidate stays in its page when the carry out of sum_line[4:0] + sum_offset[4:0] is 0 and sum_offset[17:5]
# is all zero, or the carry is 1 and sum_offset[17:5] is all one. Each row is gate, spare type, its pins in order
# and its output. The carry ripples through AOI21 and OAI21 stages of alternate polarity.
set cone {
  generate_0        NOR2  {A line_inverted_0 B offset_inverted_0}  carry_1
  generate_1        NOR2  {A line_inverted_1 B offset_inverted_1}  generate_1
  propagate_1       NAND2 {A line_inverted_1 B offset_inverted_1}  propagate_1
  carry_2           AOI21 {A1 propagate_1 A2 carry_1 B generate_1}  carry_inverted_2
  generate_2        NOR2  {A line_inverted_2 B offset_inverted_2}  generate_2
  propagate_2       NAND2 {A line_inverted_2 B offset_inverted_2}  propagate_2
  generate_2_invert INV   {A generate_2}  generate_inverted_2
  propagate_2_invert INV  {A propagate_2}  propagate_inverted_2
  carry_3           OAI21 {A1 propagate_inverted_2 A2 carry_inverted_2 B generate_inverted_2}  carry_3
  generate_3        NOR2  {A line_inverted_3 B offset_inverted_3}  generate_3
  propagate_3       NAND2 {A line_inverted_3 B offset_inverted_3}  propagate_3
  carry_4           AOI21 {A1 propagate_3 A2 carry_3 B generate_3}  carry_inverted_4
  generate_4        NOR2  {A line_inverted_4 B offset_inverted_4}  generate_4
  propagate_4       NAND2 {A line_inverted_4 B offset_inverted_4}  propagate_4
  generate_4_invert INV   {A generate_4}  generate_inverted_4
  propagate_4_invert INV  {A propagate_4}  propagate_inverted_4
  carry_5           OAI21 {A1 propagate_inverted_4 A2 carry_inverted_4 B generate_inverted_4}  carry_5
  carry_5_invert    INV   {A carry_5}  carry_inverted_5
  zero_pair_0       NAND2 {A high_inverted_0 B high_inverted_1}  zero_pair_0
  zero_pair_1       NAND2 {A high_inverted_2 B high_inverted_3}  zero_pair_1
  zero_pair_2       NAND2 {A high_inverted_4 B high_inverted_5}  zero_pair_2
  zero_pair_3       NAND2 {A high_inverted_6 B high_inverted_7}  zero_pair_3
  zero_pair_4       NAND2 {A high_inverted_8 B high_inverted_9}  zero_pair_4
  zero_pair_5       NAND2 {A high_inverted_10 B high_inverted_11}  zero_pair_5
  zero_quad_0       NOR2  {A zero_pair_0 B zero_pair_1}  zero_quad_0
  zero_quad_1       NOR2  {A zero_pair_2 B zero_pair_3}  zero_quad_1
  zero_quad_2       NOR2  {A zero_pair_4 B zero_pair_5}  zero_quad_2
  zero_low          NAND2 {A zero_quad_0 B zero_quad_1}  zero_low
  zero_high         NAND2 {A zero_quad_2 B high_inverted_12}  zero_high
  zero_all          NOR2  {A zero_low B zero_high}  high_zero
  one_pair_0        NOR2  {A high_inverted_0 B high_inverted_1}  one_pair_0
  one_pair_1        NOR2  {A high_inverted_2 B high_inverted_3}  one_pair_1
  one_pair_2        NOR2  {A high_inverted_4 B high_inverted_5}  one_pair_2
  one_pair_3        NOR2  {A high_inverted_6 B high_inverted_7}  one_pair_3
  one_pair_4        NOR2  {A high_inverted_8 B high_inverted_9}  one_pair_4
  one_pair_5        NOR2  {A high_inverted_10 B high_inverted_11}  one_pair_5
  one_quad_0        NAND2 {A one_pair_0 B one_pair_1}  one_quad_0
  one_quad_1        NAND2 {A one_pair_2 B one_pair_3}  one_quad_1
  one_quad_2        NAND2 {A one_pair_4 B one_pair_5}  one_quad_2
  one_low           NOR2  {A one_quad_0 B one_quad_1}  one_low
  one_high          NOR2  {A one_quad_2 B high_inverted_12}  one_high
  one_all           NAND2 {A one_low B one_high}  high_one_inverted
  one_all_invert    INV   {A high_one_inverted}  high_one
  select            AOI22 {A1 carry_inverted_5 A2 high_zero B1 carry_5 B2 high_one}  crosses
  valid_invert      INV   {A valid_data}  valid_data_inverted
  valid_gate        NOR2  {A crosses B valid_data_inverted}  valid_in_page
}
set outputs [dict create valid_in_page [list $valid_register D]]

# List the free spares by type
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^$::env(SPARE_PREFIX)_(\\d+)_(\[A-Z0-9\]+)x\[0-9p\]+_\\d+\$" [$inst getName] -> group type]} {
    dict lappend free $type $inst
  }
}
dict for {type cells} $free {
  puts "edit: [llength $cells] spare $type cells"
}

# Take the free spare of a type nearest a point
proc take_spare {type point} {
  upvar free free
  set best ""
  set best_distance Inf
  foreach inst [dict get $free $type] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "edit: no free spare $type left"
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return $best
}

# Choose a spare for each gate, nearest the middle of its inputs and, for the last gate, its register
set chosen [dict create]
foreach {gate type pins output} $cone {
  set points {}
  foreach {pin input} $pins {
    lappend points [dict get $place $input]
  }
  if {[dict exists $outputs $output]} {
    lappend points [centre [lindex [dict get $outputs $output] 0]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set inst [take_spare $type [list $x $y]]
  dict set chosen $gate $inst
  dict set place $output [centre $inst]
}

# Make the new nets
foreach {gate type pins output} $cone {
  if {![dict exists $signal $output]} {
    set net [odb::dbNet_create $block eco_$output]
    if {$net eq "NULL"} {
      error "edit: net eco_$output exists already"
    }
    dict set signal $output $net
  }
}

# Connect each spare, taking its inputs off the tie nets
set tie_nets [dict create]
set tapped [dict create]
set spare_map [open $out/spare_map.txt w]
puts $spare_map [format "%-24s %-10s %-22s %-20s %s" instance group master gate function]
# Lift each spare's and tie net's dont_touch for the change and set it again after, so no later step resizes them
foreach {gate type pins output} $cone {
  set inst [dict get $chosen $gate]
  $inst setDoNotTouch 0
  foreach {pin input} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match "$::env(SPARE_PREFIX)_*_low_*" [$old getName]]} {
      error "edit: [$inst getName]/$pin is not on a spare tie net"
    }
    dict set tie_nets [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    set net [dict get $signal $input]
    $iterm connect $net
    if {![string match eco_* [$net getName]]} {
      dict lappend tapped [$net getName] "[$inst getName]/$pin"
    }
  }
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] ne "NULL"} {
    error "edit: [$inst getName]/Y is not open"
  }
  $iterm connect [dict get $signal $output]
  $inst setDoNotTouch 1
  regexp "^$::env(SPARE_PREFIX)_(\\d+)_" [$inst getName] -> group
  set inputs [join [lmap {pin input} $pins {list $pin [[dict get $signal $input] getName]}] ", "]
  puts $spare_map [format "%-24s %-10s %-22s %-20s %s" [$inst getName] $::env(SPARE_PREFIX)_$group \
    [[$inst getMaster] getName] $gate "[[dict get $signal $output] getName] = $type ($inputs)"]
}
close $spare_map

# Move the register's data pin onto the gated bit
set rewired [dict create]
dict for {output target} $outputs {
  lassign $target inst pin
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal $output]
  dict set rewired [$old getName] $old
}
dict for {name net} $tie_nets {
  dict set rewired $name $net
}

# Give the layers of a net's wire and of the top of its vias
proc wire_layers {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  set layers {}
  while {[$iterator getNextPath $path]} {
    lappend layers [[$path cget -layer] getName]
    while {[$iterator getNextShape $shape]} {
      lappend layers [[$shape cget -layer] getName]
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getVia] getTechVia]
        }
        lappend layers [[$via getTopLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# Take the wires off the nets that lost a pin, which the route step lays again on M2 to M4.
# Stop on a shape above M4, since such a net could not be rerouted without a held mask.
set lists [open $out/eco_nets.txt w]
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers [wire_layers $wire]
    foreach layer $layers {
      if {$layer ni {M1 M2 M3 M4 V1 V2 V3}} {
        error "edit: net $name has wire on $layer, above the layers that the ECO may remake"
      }
    }
    odb::dbWire_destroy $wire
    puts "edit: $name lost a pin, its wire on [join $layers { }] taken off"
  }
  set pins [llength [$net getITerms]]
  puts "edit: $name keeps $pins pins"
  if {$pins >= 2} {
    puts $lists "rewired $name"
  }
}
# List a net that lost a pin as rewired alone, since its whole wire is laid again
dict for {name pins} $tapped {
  if {![dict exists $rewired $name]} {
    puts $lists "tapped $name [join $pins { }]"
  }
}
dict for {output net} $signal {
  if {[string match eco_* [$net getName]]} {
    puts $lists "new [$net getName]"
  }
}
close $lists
puts "edit: [dict size $chosen] spares used, [llength [dict keys [dict remove $tapped {*}[dict keys $rewired]]]] nets tapped, [dict size $rewired] nets rewired"

write_db $out/tl1_edit.odb
write_def $out/tl1_edit.def
puts "edit: wrote $out/tl1_edit.odb and $out/tl1_edit.def"
