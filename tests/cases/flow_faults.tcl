# Deliberately bad inputs for the flow's own checks

source flow/common.tcl
open_stage place
set block [ord::get_db_block]
set missed 0

proc expect_failure {name body} {
  global missed
  if {[catch {uplevel 1 $body} message]} {
    puts "flow_faults: $name failed as it should: [string range $message 0 120]"
  } else {
    puts "flow_faults: $name PASSED on a bad input"
    incr missed
  }
}

# A constraint that names a missing port
expect_failure "unmatched constraint" {
  read_constraints tests/cases/unmatched.sdc
}

# Outputs without a delay
expect_failure "unconstrained endpoint" {
  read_sdc tests/cases/unconstrained.sdc
  check_constraints build/ci/flow_faults_check_setup.txt
}

# One bank moved onto its neighbour
set first ""
set second ""
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[0\\?\]\.} [$inst getName]]} {
    set first $inst
  }
  if {[regexp {^g_bank\\?\[1\\?\]\.} [$inst getName]]} {
    set second $inst
  }
}
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
expect_failure "overlapping macros" {
  check_macros
}

# A supply pin with no net and no rule that could connect it
foreach rule [$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
foreach inst [$block getInsts] {
  if {[string match "DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure "unconnected supply pin" {
  check_supplies
}

if {$missed > 0} {
  puts "flow_faults: $missed checks passed a bad input"
  exit 1
}
puts "flow_faults: every check failed on its bad input"
exit 0
