# Equivalence of the RTL against a base

yosys -import
set base $::env(EQUIV_BASE_DIR)
set files $::env(RTL_FILES)

# Read one version flat, with the SRAM macros as black boxes and the clock gates modelled, under a name of its own
proc read_version {folder name} {
  design -reset
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
  }
  read_slang --top $::env(DESIGN) scripts/equiv_cells.v {*}[lmap file $::env(RTL_FILES) {file join $folder $file}]
  hierarchy -check -top $::env(DESIGN)
  yosys proc
  flatten
  opt_clean

  # Cut the SRAM macros out: their read data become inputs of the check and their pins outputs of it
  yosys select -set reads t:$::env(DATA_MACRO) t:$::env(TAG_MACRO) %co1:+\[rd_out\] w:* %i
  yosys select -set pins t:$::env(DATA_MACRO) t:$::env(TAG_MACRO) %ci1 w:* %i
  expose -input @reads
  expose @pins
  delete t:$::env(DATA_MACRO) t:$::env(TAG_MACRO)
  yosys rename $::env(DESIGN) $name
  design -stash $name
}
read_version $base gold
read_version $::env(EQUIV_GATE_DIR) gate

# Match the registers by name and prove each output and next state equal
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
puts "equiv: the RTL in $::env(EQUIV_GATE_DIR) is equivalent to that in $base"
