# Placement checks

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Read the constraints as written, so that one matching nothing is reported here
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained
check_setup -verbose -unconstrained_endpoints

# Check that the placement is legal
check_placement -verbose

# Check that each macro is fixed inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "place_checks: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place_checks: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      error "place_checks: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place_checks: [llength $macros] macros fixed inside the core, none overlapping"

# Check that every supply pin is on its net and each net reaches the grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  error "place_checks: [llength $loose] supply pins are on no net: [lrange $loose 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "place_checks: every supply pin joined, VDD and VSS grids connected"

# Report placed timing at the slow corner
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
