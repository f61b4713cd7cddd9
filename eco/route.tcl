# Metal-only ECO route with every other wire held

set eco $::env(ECO_DIR)
set scratch $eco/scratch
file mkdir $scratch
set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
set started [clock milliseconds]

# Read the kit's views and the edited layout.
# Read the DEF, not the .odb: the ECO notes of the sign-off help report a crash when nets are held so in a
# session read from the .odb.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco/tl1_edit.def
set block [ord::get_db_block]

# Read the list of changed nets.
# Names keep their escapes (sum_line\[0\]$_DFFE_PP_), so lines are split by regexp, never read as Tcl lists.
set kinds [dict create]
set new_pins [dict create]
set channel [open $eco/eco_nets.txt]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  set kind [lindex $words 0]
  set name [lindex $words 1]
  if {$kind ni {new tapped rewired} || $name eq ""} {
    error "eco_nets.txt: cannot read '$line'"
  }
  if {[$block findNet $name] eq "NULL"} {
    error "eco_nets.txt: net $name is not in the edited layout"
  }
  if {$kind eq "tapped" && [llength $words] < 3} {
    error "eco_nets.txt: tapped net $name names no new pin"
  }
  dict set kinds $name $kind
  dict set new_pins $name [lrange $words 2 end]
}
close $channel
puts "eco route: [dict size $kinds] changed nets in $eco/eco_nets.txt"

# Copy a net's wire into special wiring of the same net, patches included, and remove the wire.
# Each box is given its direction, since the router would otherwise take the wider side of a short segment as
# its width, and a shape type other than NONE, since the router extends a NONE box by half its width at each end.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_walk [odb::dbWirePathItr]
set decoder [odb::dbWireDecoder]
proc hold_wire {net} {
  global path path_shape path_walk decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $path_walk begin $wire
  while {[$path_walk getNextPath $path]} {
    while {[$path_walk getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        add_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr count
    }
  }
  # The path walk leaves out the router's patches, which only the decoder gives.
  # Its getRect takes the corners by reference, which Tcl cannot pass, so they are read from the wire's data.
  $decoder begin $wire
  set layer NULL
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set start [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$start + $offset}]}] x1 y1 x2 y2
      add_box $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

proc add_box {swire layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
}

# Give the branch of a tapped net its own net: the new pins and the nearest pin already on the net.
# The net keeps its wire as held shapes, so the branch lands on that pin beside them, and the router never
# sees the old wire as its own to move. Pins on the held net then belong to another net in this session only.
set branches [dict create]
set number 0
dict for {name kind} $kinds {
  if {$kind ne "tapped"} {
    continue
  }
  set net [$block findNet $name]
  set pins {}
  foreach pin [dict get $new_pins $name] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco route: $pin is not a pin of $name"
    }
    lappend pins $iterm
  }
  set best NULL
  set best_distance {}
  foreach iterm [$net getITerms] {
    if {$iterm in $pins} {
      continue
    }
    set box [$iterm getBBox]
    foreach pin $pins {
      set pin_box [$pin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2
        + abs(([$box yMin] + [$box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco route: $name has no pin besides its new ones to branch from"
  }
  while {[$block findNet eco_branch_[incr number]] ne "NULL"} {}
  set branch [odb::dbNet_create $block eco_branch_$number]
  $branch setSigType [$net getSigType]
  foreach iterm [concat $best $pins] {
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
  }
  dict set branches $name [$branch getName]
  puts "eco route: $name branches from [[$best getInst] getName]/[[$best getMTerm] getName] ([expr {$best_distance / 1000.0}] um) to [dict get $new_pins $name]"
}

# Hold every net that is not routed here: its wire becomes special shapes of its own
set routed [concat [dict keys [dict filter $kinds value new]] [dict keys [dict filter $kinds value rewired]] [dict values $branches]]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $routed} {
    if {[$net getWire] ne "NULL"} {
      error "eco route: [$net getName] is to be routed whole but still has a wire"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
set held_at [clock milliseconds]
puts "eco route: $held nets held with $shapes shapes, [llength $routed] nets to route ([expr {($held_at - $started) / 1000.0}] s)"

# Route the changed nets on M2 to M4.
# Global routing may overflow, since the held wires can fill a gcell that a new branch must cross, and the
# detailed router then finds its way or reports the markers.
set_thread_count $threads
set_routing_layers -signal M2-M4
global_route -guide_file $scratch/route.guide -allow_congestion -verbose
detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter 64 -verbose 1
set routed_at [clock milliseconds]

# Record the routes for the splice: the scratch database, the branch of each tapped net, and the timings
write_db $scratch/route_scratch.odb
set channel [open $scratch/route_nets.txt w]
foreach name $routed {
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "branch"}]
  if {$kind eq "branch"} {
    set kind tapped
    set name [lindex [dict keys [dict filter $branches value $name]] 0]
  }
  set source [expr {$kind eq "tapped" ? [dict get $branches $name] : $name}]
  puts $channel "$kind $name $source"
}
close $channel
set channel [open $scratch/route_times.txt w]
puts $channel "held_s [expr {($held_at - $started) / 1000.0}]"
puts $channel "route_s [expr {($routed_at - $held_at) / 1000.0}]"
puts $channel "threads $threads"
close $channel
puts "eco route: routed in [expr {($routed_at - $held_at) / 1000.0}] s, scratch database in $scratch"
