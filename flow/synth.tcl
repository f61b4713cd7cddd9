# Synthesis of tl1

yosys -import
set out $::env(BUILD_DIR)/synth
file mkdir $out

# Read the cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL
read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Keep the flops behind wires marked keep, so that equal register copies stay apart
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i

# Synthesize flat, leaving the mapping to ABC later
synth -top $::env(DESIGN) -flatten -noabc
yosys rename -wire
opt -purge

# Map flops to DFFHQN, whose twin SDFH takes the scan swap
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Map the logic for the core clock
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -D $::env(SYNTH_CLOCK_PS) -constr $out/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER)
check -assert -mapped

# Check that no flop is left unmapped or mapped to a cell without a scan twin
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set unwanted [count {t:$_*DFF* t:DFFHQx4* t:DFFASRHQN* t:DFFLQ* t:DHL* t:DLL*}]
if {$unwanted != 0} {
  error "synthesis left $unwanted flops without a scan twin"
}

# Check that the register copies marked keep survived as separate flops
foreach {pattern expected} $::env(KEEP_COPIES) {
  set found [count [list c:$pattern t:DFFHQN* %i]]
  puts "copies $pattern: $found flops, $expected expected"
  if {$found != $expected} {
    error "register copies $pattern were merged: $found flops, $expected expected"
  }
}

# Report cells, area and threshold voltages
tee -o $out/synth_stat.txt stat {*}$liberty -liberty $::env(FLOP_LIB) {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
set total [count {t:*_ASAP7_75t_*}]
set report [open $out/synth_cells.txt w]
puts $report "cells $total"
puts $report "flops [count {t:DFFHQN*}]"
puts $report "clock_gates [count {t:ICG*}]"
puts $report "macros [count {t:fakeram*}]"
foreach {name suffix} {LVT L SLVT SL RVT R} {
  set number [count [list t:*_ASAP7_75t_$suffix]]
  puts $report [format "%s %d %.1f%%" $name $number [expr {100.0 * $number / max($total, 1)}]]
  set share($name) [expr {100.0 * $number / max($total, 1)}]
}
close $report
puts [exec cat $out/synth_cells.txt]
if {$share(SLVT) > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $share(SLVT) $::env(SLVT_MAX_PCT)]
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/tl1_synth.v.tmp
file rename -force $out/tl1_synth.v.tmp $out/tl1_synth.v
