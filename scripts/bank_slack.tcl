# Read-path slack and clock arrivals of each data bank

source flow/common.tcl
set database $::env(BANK_DB)
set report $::env(BANK_REPORT)
set spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]

# Time SS in this session. A session started with BANK_CORNER=fast reads the FF clock arrivals of the pins in
# BANK_PINS into BANK_ARRIVALS and stops, so that each corner is timed alone as sign-off times it.
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "bank_slack: BANK_CORNER is $corner, expected slow or fast"
}
set label [dict get {slow SS fast FF} $corner]

# Fail on a missing input before the views are read
if {$corner eq "slow"} {
  file delete -force $report
}
if {![file exists $database]} {
  error "bank_slack: database $database does not exist"
}
if {$spef ne "" && ![file exists $spef]} {
  error "bank_slack: SPEF $spef does not exist"
}
read_views $corner final
read_db $database
set block [ord::get_db_block]

# Find the banks by master and number
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DATA_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 16} {
  error "bank_slack: found [dict size $banks] data banks, expected 16"
}

# Propagate the clocks once a tree drives the banks, and keep them ideal on a placed database.
# A bank's clock gate stands between its pin and the tree, so the clock net is taken at the gate's input.
set clock_net [[[dict get $banks 0] findITerm $::env(MACRO_CLOCK_PIN)] getNet]
if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"} {
  set gate [[$clock_net getFirstOutput] getInst]
  if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
    set clock_net [[$gate findITerm CLK] getNet]
  }
}
if {$clock_net eq "NULL"} {
  error "bank_slack: bank 0 has no clock"
}
set tree [expr {[llength [$clock_net getBTerms]] == 0}]
if {$tree} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
  set clock_kind prop
} else {
  set clocks "ideal clocks"
  set clock_kind ideal
}

# Read the SPEF, or estimate from the placement
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} else {
  if {$tree} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set source "placement estimates"
}
sta::worst_slack_cmd max
puts "bank_slack: $database at $label, $source, $clocks"

# Give the rise arrival of the clock at a clock pin in ps, midway between early and late as the physical report takes it
proc clock_arrival {pin} {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> clock kind] && $kind eq $::clock_kind} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {[dict exists $found $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
        }
        dict set found $clock $side $time
      }
    }
    $paths finish
  }
  if {[dict size $found] != 1} {
    error "bank_slack: $name has arrivals of [dict size $found] [dict get {prop propagated ideal ideal} $::clock_kind] clocks at $::label, expected 1"
  }
  set clock [lindex [dict keys $found] 0]
  if {![dict exists $found $clock min] || ![dict exists $found $clock max]} {
    error "bank_slack: $name has no early and late arrival of $clock at $::label"
  }
  return [expr {([dict get $found $clock min] + [dict get $found $clock max]) / 2}]
}

# Read the FF arrivals that the SS session asks for, and stop
if {$corner eq "fast"} {
  set channel [open $::env(BANK_ARRIVALS) w]
  foreach name $::env(BANK_PINS) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      close $channel
      error "bank_slack: pin $name does not exist at $label"
    }
    puts $channel [list $name [clock_arrival $pin]]
  }
  close $channel
  puts "bank_slack: [llength $::env(BANK_PINS)] clock arrivals at $label written to $::env(BANK_ARRIVALS)"
  exit
}

# Give the slack, startpoint and endpoint of the worst setup path into the address pins or out of the read data of
# a bank. Read them at once, since the next search frees the paths of this one.
proc worst_path {index kind args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "bank_slack: bank $index has no timed $kind path"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

# Map each register to its clock pin
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [$pin instance] $pin
}

# Give the clock pin of the register at one end of a path
proc register_clock {index kind pin} {
  if {![dict exists $::register_clocks [$pin instance]]} {
    error "bank_slack: the $kind path of bank $index meets [get_full_name $pin], which is no register's pin"
  }
  return [dict get $::register_clocks [$pin instance]]
}

# Find each bank's worst paths, their registers and the clock arrivals at SS
set records [dict create]
foreach index [lsort -integer [dict keys $banks]] {
  set name [[dict get $banks $index] getName]
  set address_pins [get_pins -quiet "$name/addr_in*"]
  set read_pins [get_pins -quiet "$name/rd_out*"]
  set bank_pin [get_pins -quiet "$name/$::env(MACRO_CLOCK_PIN)"]
  if {[llength $address_pins] == 0 || [llength $read_pins] == 0 || [llength $bank_pin] != 1} {
    error "bank_slack: bank $index shows no address, read data or clock pin"
  }
  lassign [worst_path $index address -to $address_pins] address start
  lassign [worst_path $index read -from $bank_pin -through $read_pins] read - end
  set launch [register_clock $index address $start]
  set capture [register_clock $index read $end]
  set record [dict create address $address read $read]
  foreach {role pin} [list bank $bank_pin launch $launch capture $capture] {
    dict set record $role pin [get_full_name $pin]
    dict set record $role instance [get_full_name [$pin instance]]
    dict set record $role SS [clock_arrival $pin]
  }
  dict set records $index $record
  puts [format "bank_slack: bank %2d  address %7.1f ps  read %7.1f ps" $index $address $read]
  puts [format "bank_slack: bank %2d  launch %s, capture %s" $index [dict get $record launch instance] [dict get $record capture instance]]
}

# Read the FF arrivals of the same pins in a session of FF views alone
set arrivals_path [file rootname $report]_ff_arrivals.txt
file delete -force $arrivals_path
set pins {}
dict for {index record} $records {
  foreach role {bank launch capture} {
    lappend pins [dict get $record $role pin]
  }
}
set ::env(BANK_CORNER) fast
set ::env(BANK_PINS) [lsort -unique $pins]
set ::env(BANK_ARRIVALS) $arrivals_path
puts "bank_slack: timing FF in a session of its own"
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr} message]} {
  file delete -force $arrivals_path
  error "bank_slack: the FF session failed: $message"
}
unset ::env(BANK_CORNER) ::env(BANK_PINS) ::env(BANK_ARRIVALS)
set channel [open $arrivals_path]
set fast [read $channel]
close $channel
file delete $arrivals_path
dict for {index record} $records {
  foreach role {bank launch capture} {
    set pin [dict get $record $role pin]
    if {![dict exists $fast $pin]} {
      error "bank_slack: the FF session gave no clock arrival at $pin"
    }
    dict set records $index $role FF [dict get $fast $pin]
  }
}

# Print each bank's arrivals against its registers at both corners
set spans [dict create]
dict for {index record} $records {
  foreach corner {SS FF} {
    set bank [dict get $record bank $corner]
    set launch [dict get $record launch $corner]
    set capture [dict get $record capture $corner]
    puts [format "bank_slack: bank %2d  %s clock %6.1f ps, launch %6.1f ps (bank %+6.1f), capture %6.1f ps (bank %+6.1f)" \
      $index $corner $bank $launch [expr {$bank - $launch}] $capture [expr {$bank - $capture}]]
    dict lappend spans "launch $corner" [expr {$bank - $launch}]
    dict lappend spans "capture $corner" [expr {$bank - $capture}]
  }
}
set worst_address [tcl::mathfunc::min {*}[lmap record [dict values $records] {dict get $record address}]]
set worst_read [tcl::mathfunc::min {*}[lmap record [dict values $records] {dict get $record read}]]
puts [format "bank_slack: worst address slack %.1f ps, worst read slack %.1f ps" $worst_address $worst_read]
dict for {key values} $spans {
  lassign $key role corner
  puts [format "bank_slack: bank clock less %s register clock at %s, %+.1f to %+.1f ps" $role $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Write the tables as reStructuredText
set channel [open $report w]
puts $channel ".. Written by scripts/bank_slack.tcl: worst setup slack at SS of each data bank on [file tail $database],"
puts $channel "   with the clock arrivals at its pin and at the registers of those paths at SS and FF, each corner timed alone,"
puts $channel "   $source, $clocks. Arrivals are rise arrivals midway between early and late."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 6 9 9 8 8 8 8 8 8 8 8 8 8"
puts $channel ""
puts $channel "   * - Bank"
puts $channel "     - Address path slack at SS (ps)"
puts $channel "     - Read path slack at SS (ps)"
foreach corner {SS FF} {
  puts $channel "     - Bank clock at $corner (ps)"
  puts $channel "     - Launch register clock at $corner (ps)"
  puts $channel "     - Bank less launch at $corner (ps)"
  puts $channel "     - Capture register clock at $corner (ps)"
  puts $channel "     - Bank less capture at $corner (ps)"
}
dict for {index record} $records {
  puts $channel "   * - $index"
  puts $channel [format "     - %.1f" [dict get $record address]]
  puts $channel [format "     - %.1f" [dict get $record read]]
  foreach corner {SS FF} {
    set bank [dict get $record bank $corner]
    set launch [dict get $record launch $corner]
    set capture [dict get $record capture $corner]
    puts $channel [format "     - %.1f" $bank]
    puts $channel [format "     - %.1f" $launch]
    puts $channel [format "     - %+.1f" [expr {$bank - $launch}]]
    puts $channel [format "     - %.1f" $capture]
    puts $channel [format "     - %+.1f" [expr {$bank - $capture}]]
  }
}
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 10 45 45"
puts $channel ""
puts $channel "   * - Bank"
puts $channel "     - Launch register of the worst address path"
puts $channel "     - Capture register of the worst read path"
dict for {index record} $records {
  puts $channel "   * - $index"
  puts $channel "     - ``[dict get $record launch instance]``"
  puts $channel "     - ``[dict get $record capture instance]``"
}
close $channel
puts "bank_slack: wrote $report"
