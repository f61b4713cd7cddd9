# Scan swap and chain stitching

# Name the clock port that drives a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  error "no clock port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Swap every flop but the reset synchronizers' for its scan twin, with SE on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set skip 0
    foreach pattern $::env(SCAN_SKIP) {
      if {[string match *$pattern* [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept [$inst getName]
      continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept [llength $kept] out of scan: $kept"
  if {[llength $kept] != 4} {
    error "expected the four reset synchronizer flops outside scan, found [llength $kept]"
  }
}

# Stitch the scan flops of each clock into chains by location.
# Each chain takes a vertical stripe of flops, runs south along its west half and back north along its east half,
# so that both ends lie near the scan pins on the north edge. SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [list clk 0 $::env(SCAN_CHAINS_CLK) axi_clk $::env(SCAN_CHAINS_CLK) $::env(SCAN_CHAINS_AXI)]
  set flops [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend flops [clock_source [$inst findITerm CLK]] [list $x $y $inst]
    }
  }
  foreach {clock first count} $domains {
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
      set stripe [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set up [lsort -integer -index 1 [lrange $stripe $half end]]
      set index [expr {$first + $chain}]
      set previous [[$block findBTerm scan_in\[$index\]] getNet]
      foreach member [concat $down $up] {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $previous
        }
      }
      connect_scan_out [$block findBTerm scan_out\[$index\]] $previous
      puts "scan: chain $index on $clock, [llength $stripe] flops"
    }
  }
}

# Drive a scan output from a chain's last flop in place of the RTL's tie cell, keeping any port buffer
proc connect_scan_out {port chain_end} {
  set net [$port getNet]
  set load $port
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $chain_end
  remove_dangling $net
}

# Remove the tie cells and buffers that drove a scan output in the RTL and now drive nothing
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_dangling $input
      }
    }
  }
  odb::dbNet_destroy $net
}
