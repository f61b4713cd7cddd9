# Sign-off estimate of the recovery's leakage saving
#
# tclsh scripts/recover_report.tcl SWAPS INSTANCES OUT LIBERTY...
# SWAPS is the recover stage's swaps.tsv, INSTANCES sign-off's power/instances.tsv of the database that the
# stage started from, LIBERTY the SS views of the new masters and of the old.

lassign $argv swaps_path instances_path out_path
set libs [lrange $argv 3 end]
puts "recover_report: reading [llength $libs] Liberty views"

# Read the mean leakage over each cell's leakage states, in W
set mean [dict create]
foreach lib $libs {
  set text [expr {[string match *.gz $lib] ? [exec zcat $lib] : [exec cat $lib]}]
  regexp {leakage_power_unit\s*:\s*"?1([pnum])W} $text match prefix
  set scale [dict get {p 1e-12 n 1e-9 u 1e-6 m 1e-3} $prefix]
  set cell ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line match cell]} {
      set inside 0
    } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
      set inside 1
    } elseif {$cell ne "" && $inside && [regexp {^\s*value\s*:\s*"?([-\d.eE+]+)} $line match value]} {
      dict lappend values $cell [expr {$value * $scale}]
      set inside 0
    }
  }
}
dict for {cell list} $values {
  dict set mean $cell [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
}
unset text

# Read sign-off's leakage of each instance
set signoff [dict create]
set file [open $instances_path]
gets $file header
if {[lsearch -exact [split $header \t] leakage_w] != 4} {
  error "recover_report: $instances_path has no leakage_w in its fifth column"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set signoff [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 4]]
}
close $file
puts "recover_report: [dict size $signoff] instances in sign-off's power table"

# Estimate each swap: sign-off's leakage of the old cell against the new master's Liberty mean, and that mean
# scaled by sign-off's state weighting of the old cell
set file [open $swaps_path]
gets $file header
set table [open $out_path w]
puts $table "instance\told_master\tnew_master\tsignoff_old_nw\tliberty_old_nw\tliberty_new_nw\tscaled_new_nw"
set count 0
set other 0
set old_total 0
set new_total 0
set scaled_total 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name old new
  if {![dict exists $signoff $name]} {
    error "recover_report: $name is not in sign-off's power table"
  }
  lassign [dict get $signoff $name] cell leakage
  # Leave out a cell that a later stage of that run swapped, since its sign-off leakage is of another master
  if {$cell ne $old} {
    puts "recover_report: $name left out, sign-off's power table has it as $cell and the stage swapped it from $old"
    incr other
    continue
  }
  foreach master [list $old $new] {
    if {![dict exists $mean $master]} {
      error "recover_report: no Liberty leakage for $master"
    }
  }
  set scaled [expr {$leakage * [dict get $mean $new] / [dict get $mean $old]}]
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $old $new [expr {$leakage * 1e9}] \
    [expr {[dict get $mean $old] * 1e9}] [expr {[dict get $mean $new] * 1e9}] [expr {$scaled * 1e9}]]
  incr count
  set old_total [expr {$old_total + $leakage}]
  set new_total [expr {$new_total + [dict get $mean $new]}]
  set scaled_total [expr {$scaled_total + $scaled}]
}
close $file
close $table
puts [format "recover_report: %d swaps (%d left out), sign-off leakage of the old cells %.4f mW; new masters by Liberty mean %.4f mW, saving %.4f mW; scaled by the old cells' state weighting %.4f mW, saving %.4f mW" \
  $count $other [expr {$old_total * 1e3}] [expr {$new_total * 1e3}] [expr {($old_total - $new_total) * 1e3}] \
  [expr {$scaled_total * 1e3}] [expr {($old_total - $scaled_total) * 1e3}]]
