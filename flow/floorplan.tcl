# Floorplan of tl1

source flow/common.tcl
source flow/scan.tcl
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

# Read the netlist and constraints
read_views
read_verilog $::env(BUILD_DIR)/synth/tl1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC_FUNC)
check_constraints $out/check_setup.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the frozen outline, and report the starting utilization that the synthesized area gives it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the core, rows and tracks
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the macros by master and number them from their instance names
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(DATA_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    set bank($index) $inst
  } elseif {$master eq $::env(TAG_MACRO) && [regexp {g_tag\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    set tag($index) $inst
  }
}
if {[array size bank] != 16 || [array size tag] != 4} {
  error "expected 16 data and 4 tag macros, found [array size bank] and [array size tag]"
}
set bank_width [expr {[[$bank(0) getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank(0) getMaster] getHeight] / double($dbu)}]
set tag_width [expr {[[$tag(0) getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[$tag(0) getMaster] getHeight] / double($dbu)}]

# Snap a coordinate in microns down to the placement grid
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Place the data banks as four column pairs, flush with the north and south core edges and the east end.
# Each pair faces a pin channel, and the south row is mirrored so that every read port faces the central band.
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set channel $::env(PAIR_CHANNEL)
set halo $::env(MACRO_HALO)
set pair_width [expr {2 * $bank_width + $channel}]
set pair_pitch [expr {$pair_width + 2 * $halo}]
set array_left [snap [expr {$core_right - 4 * $pair_pitch + $halo}] $site_width]
set north_y [snap [expr {$core_top - $bank_height}] $row_height]
set south_y $core_bottom
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [snap [expr {$array_left + $pair * $pair_pitch}] $site_width]
  set right_x [snap [expr {$left_x + $bank_width + $channel}] $site_width]
  set channel_left($pair) [expr {$left_x + $bank_width}]
  set channel_right($pair) $right_x
  place_macro -macro_name [$bank([expr {2 * $pair}]) getName] -location [list $left_x $north_y] -orientation MY
  place_macro -macro_name [$bank([expr {2 * $pair + 1}]) getName] -location [list $right_x $north_y] -orientation R0
  place_macro -macro_name [$bank([expr {2 * $pair + 8}]) getName] -location [list $left_x $south_y] -orientation R180
  place_macro -macro_name [$bank([expr {2 * $pair + 9}]) getName] -location [list $right_x $south_y] -orientation MX
}
set band_bottom [expr {$south_y + $bank_height}]
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "floorplan: bank array from x %.2f, band %.2f to %.2f um" $array_left $band_bottom $band_top]

# Stack the tag macros in the west region, centred on the band, with their pins facing east into it
set tag_x [snap [expr {$core_left + $::env(TAG_INSET)}] $site_width]
set tag_pitch [expr {$tag_height + 2 * $halo}]
set tag_y0 [expr {$band_middle - 2 * $tag_pitch + $halo}]
if {$tag_x + $tag_width + $halo > $array_left - $halo || 4 * $tag_pitch > $band_top - $band_bottom} {
  error "the tag column does not fit west of the bank array within the band"
}
for {set way 0} {$way < 4} {incr way} {
  set y [snap [expr {$tag_y0 + (3 - $way) * $tag_pitch}] $row_height]
  place_macro -macro_name [$tag($way) getName] -location [list $tag_x $y] -orientation MY
}
check_macros

# Insert taps, cutting the rows under the macros and their halos.
# Rows left in the pin channels are too short for a tap, so they are removed with the rest under 14 um.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Reserve a site beside each SRAM clock pin for the cell that drives it, so that the pin's wire stays a few
# microns long. The banks' clock pins sit at the outer ends of the pair channels, which hold no rows, and a buffer
# at the band's edge drove them through 48 um of M3 at 75 to 88 ps of slew. Each channel end gets two rows between
# the halos with a tap in the middle, and each tag way a few sites east of its pin. Hard blockages keep other cells
# out. A data bank's clock gate is fixed in its site here, before placement, so that the placer pulls the
# enable's driver towards it, and the clock stage puts the tag ways' buffers in theirs. The blockages leave out
# the taps, end caps and gates, because the legalizer's check fails on a fixed cell under a blockage.
set dbu_site [$site getWidth]
set dbu_row [$site getHeight]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set buffer_width [[[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] getWidth]
set core_bottom_dbu [[$block getCoreArea] yMin]
set core_rows [expr {[[$block getCoreArea] dy] / $dbu_row}]
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no core row at y $y"
}
proc clock_pin_row {inst} {
  set box [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($y - $::core_bottom_dbu) / $::dbu_row}]
}

# Give the clock gate that drives a macro's clock pin, or nothing
proc clock_gate_of {inst} {
  set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Block a box, leaving out the footprint of a fixed cell inside it
proc block_around {x0 y0 x1 y1 inst} {
  set block [ord::get_db_block]
  if {$inst eq ""} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    return
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] cx0 cy0 cx1 cy1
  foreach piece [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      odb::dbBlockage_create $block $px0 $py0 $px1 $py1
    }
  }
}

# Fix a bank's clock gate in its pin's row, at the end of a box nearest the pin.
# The gate stands twice the detailed placement padding inside the box, since the legalizer's check counts the
# padding of both the gate and a fixed neighbour.
proc fix_clock_gate {gate bank x0 x1} {
  set block [ord::get_db_block]
  set width [[$gate getMaster] getWidth]
  set pad [expr {2 * $::env(DETAIL_PADDING) * $::dbu_site}]
  if {$x1 - $x0 < $width + $pad} {
    error [format "the reserved box beside the clock pin of %s is %.3f um wide, too narrow for %s" [$bank getName] \
      [expr {($x1 - $x0) / double($::dbu)}] [[$gate getMaster] getName]]
  }
  set pin_x [lindex [[$bank findITerm $::env(MACRO_CLOCK_PIN)] getAvgXY] 1]
  set x [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? $x0 + $pad : $x1 - $width - $pad}]
  set y [expr {$::core_bottom_dbu + [clock_pin_row $bank] * $::dbu_row}]
  $gate setOrient [row_orient $block $y]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts [format "floorplan: %s fixed %.2f um from the clock pin of %s" [$gate getName] \
    [expr {max($x - $pin_x, $pin_x - $x - $width, 0) / double($::dbu)}] [$bank getName]]
}
set reserved 0
set gates 0
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {int(ceil(($channel_left($pair) + $halo) * $dbu / $dbu_site)) * $dbu_site}]
  set x1 [expr {int(floor(($channel_right($pair) - $halo) * $dbu / $dbu_site)) * $dbu_site}]
  set sites [expr {($x1 - $x0) / $dbu_site}]
  set tap_x [expr {$x0 + ($sites / 2) * $dbu_site}]
  foreach {inst outward partner} [list $bank([expr {2 * $pair}]) 1 $bank([expr {2 * $pair + 1}]) \
      $bank([expr {2 * $pair + 8}]) -1 $bank([expr {2 * $pair + 9}])] {
    set pin_row [clock_pin_row $inst]
    set rows [lsort -integer [list $pin_row [expr {$pin_row + $outward}]]]
    foreach index $rows {
      if {$index < 0 || $index >= $core_rows} {
        error "the clock rows of [$inst getName] leave the core"
      }
      set y [expr {$core_bottom_dbu + $index * $dbu_row}]
      set orient [row_orient $block $y]
      odb::dbRow_create $block clock_row_${pair}_$index $site $x0 $y $orient HORIZONTAL $sites $dbu_site
      set tap [odb::dbInst_create $block $tap_master TAP_clock_${pair}_$index]
      $tap setOrient $orient
      $tap setLocation $tap_x $y
      $tap setPlacementStatus FIRM
    }
    set y0 [expr {$core_bottom_dbu + [lindex $rows 0] * $dbu_row}]
    set y1 [expr {$y0 + 2 * $dbu_row}]

    # Fix each bank's clock gate in the box on its side of the tap, then block the rest of both boxes
    foreach {bank_inst box_x0 box_x1} [list $inst $x0 $tap_x $partner [expr {$tap_x + $tap_width}] $x1] {
      set gate [clock_gate_of $bank_inst]
      if {$gate ne ""} {
        if {[clock_pin_row $bank_inst] ni $rows} {
          error "the clock pin of [$bank_inst getName] lies outside the reserved rows of its channel end"
        }
        fix_clock_gate $gate $bank_inst $box_x0 $box_x1
        incr gates
      }
      block_around $box_x0 $y0 $box_x1 $y1 $gate
    }
    incr reserved 2
  }
}

# Reserve the first free sites east of each tag way's halo in its clock pin's row, past the row's end cap
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells [$inst getBBox]
  }
}
foreach way [lsort -integer [array names tag]] {
  set y [expr {$core_bottom_dbu + [clock_pin_row $tag($way)] * $dbu_row}]
  set x0 [expr {int(ceil(([[$tag($way) getBBox] xMax] + $halo * $dbu) / double($dbu_site))) * $dbu_site}]
  set width [expr {$buffer_width + 2 * $dbu_site}]
  for {set moved 1} {$moved} {} {
    set moved 0
    foreach box $fixed_cells {
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x0 + $width && [$box xMax] > $x0} {
        set x0 [expr {int(ceil([$box xMax] / double($dbu_site))) * $dbu_site}]
        set moved 1
      }
    }
  }
  odb::dbBlockage_create $block $x0 $y [expr {$x0 + $width}] [expr {$y + $dbu_row}]
  incr reserved
}
puts "floorplan: $reserved SRAM clock sites reserved, $gates data bank clock gates fixed in theirs"

# Place the pins by edge, in bus order
proc bus {name} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend pins [list 0 $pin]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $pin -> base index] && $base eq $name} {
      lappend pins [list $index $pin]
    }
  }
  return [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
}
set west_region_right [expr {$array_left - $halo}]
set west_pins {}
foreach name {req_valid req_ready req_line_addr req_word_sel req_lane_mask req_wave_id req_id} {
  lappend west_pins {*}[bus $name]
}
set_io_pin_constraint -pin_names $west_pins -region left:* -group -order
set east_pins {}
foreach name {tex_valid tex_lane_mask tex_wave_id tex_req_id tex_data} {
  lappend east_pins {*}[bus $name]
}
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top -group -order
for {set pair 0} {$pair < 4} {incr pair} {
  set slice [lrange [bus l2_fill_data] [expr {128 * $pair}] [expr {128 * $pair + 127}]]
  set x0 [expr {$channel_left($pair) - $bank_width}]
  set x1 [expr {$channel_right($pair) + $bank_width}]
  set_io_pin_constraint -pin_names $slice -region bottom:$x0-$x1 -group -order
}
set south_control {}
foreach name {l2_req_valid l2_req_line_addr l2_req_id l2_req_prefetch l2_req_credit} {
  lappend south_control {*}[bus $name]
}
set_io_pin_constraint -pin_names $south_control -region bottom:$core_left-$west_region_right -group -order

# Put the fill control pins in the gap between column pairs 1 and 2.
# l2_fill_valid enables all eight slices of the fill input gate, so it enters at the middle of the array.
set array_middle [expr {($array_left + $core_right) / 2}]
set fill_control {}
foreach name {l2_fill_valid l2_fill_id l2_fill_beat} {
  lappend fill_control {*}[bus $name]
}
set_io_pin_constraint -pin_names $fill_control -region bottom:[expr {$array_middle - $halo}]-[expr {$array_middle + $halo}] -group -order
set north_west {}
foreach name {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp axi_rst_n} {
  lappend north_west {*}[bus $name]
}
lappend north_west scan_in[15] scan_out[15]
set_io_pin_constraint -pin_names $north_west -region top:$core_left-$west_region_right -group -order
set_io_pin_constraint -pin_names {rst_n clk axi_clk} -region top:[expr {$array_middle - 4}]-[expr {$array_middle + 4}] -group -order
set scan_west {scan_en scan_mode}
set scan_east {}
for {set chain 0} {$chain < 15} {incr chain} {
  if {$chain < 7} {
    lappend scan_west scan_in[$chain] scan_out[$chain]
  } else {
    lappend scan_east scan_in[$chain] scan_out[$chain]
  }
}
set_io_pin_constraint -pin_names $scan_west -region top:$array_left-[expr {$array_middle - 6}] -group -order
set_io_pin_constraint -pin_names $scan_east -region top:[expr {$array_middle + 6}]-$core_right -group -order
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Build the power grid and swap in the scan flops
source flow/pdn.tcl
swap_scan_flops
check_supplies
check_grid floorplan

# Report and write the checkpoint
report_design_area
write_stage floorplan
