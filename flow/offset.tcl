# Timer agreement on the worst endpoints

# Read the setup slack of each endpoint, in ps, from sign-off's sta.tsv or from a stage's endpoints.tsv
proc read_endpoint_slacks {path} {
  set slacks [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
      dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
    } elseif {[llength $fields] == 2 && [string is double -strict [lindex $fields 1]]} {
      dict set slacks [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $channel
  if {![dict size $slacks]} {
    error "offset: $path holds no setup slack"
  }
  return $slacks
}

# Take the worst setup slack of every endpoint in a scene on this session's timer, in ps
proc timer_endpoint_slacks {scene} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5000] {
    set name [string map {\\ {}} [get_full_name [$end pin]]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Write the worst endpoints of a scene, for a later stage to compare its timer with
proc write_endpoint_slacks {scene count path} {
  set slacks [timer_endpoint_slacks $scene]
  set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]
  set channel [open $path w]
  puts $channel "endpoint\tslack_ps"
  foreach {name slack} $worst {
    puts $channel [format "%s\t%.3f" $name $slack]
  }
  close $channel
  puts "offset: wrote the [expr {[llength $worst] / 2}] worst endpoints of $scene to $path"
}

# Compare the reference's worst endpoints with this session's timer in a scene and write the table.
# Return the least, median and most offset (reference less timer) and the worst slack of each, in ps.
proc compare_endpoint_slacks {label scene reference_path count table_path} {
  set reference [read_endpoint_slacks $reference_path]
  set timer [timer_endpoint_slacks $scene]
  set compared [lrange [lsort -real -stride 2 -index 1 $reference] 0 [expr {2 * $count - 1}]]
  set table [open $table_path w]
  puts $table "endpoint\treference_ps\ttimer_ps\toffset_ps"
  set offsets {}
  foreach {name slack} $compared {
    if {![dict exists $timer $name]} {
      close $table
      error "$label: endpoint $name of $reference_path has no path under 5000 ps in $scene on this timer"
    }
    set offset [expr {$slack - [dict get $timer $name]}]
    lappend offsets $offset
    puts $table [format "%s\t%.2f\t%.2f\t%.2f" $name $slack [dict get $timer $name] $offset]
  }
  close $table
  set sorted [lsort -real $offsets]
  set worst_timer [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
  set result [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] [lindex $compared 1] $worst_timer]
  puts [format "%s in %s: %d worst endpoints of %d (%s), reference %.1f to %.1f ps, offset least %.2f ps, median %.2f ps, most %.2f ps; worst setup reference %.1f ps, timer %.1f ps" \
    $label $scene [llength $offsets] [dict size $reference] $reference_path [lindex $compared 1] [lindex $compared end] \
    {*}[lrange $result 0 2] [lindex $compared 1] $worst_timer]
  return $result
}
