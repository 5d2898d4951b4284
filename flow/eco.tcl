# Routed-database ECO

# Read the settings
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set modes $::env(ECO_MODES)
set corners $::env(CORNERS)
set first_mode [lindex $modes 0]
set correlated [expr {[info exists ::env(CORRELATED_RC)] && $::env(CORRELATED_RC) eq "1"}]
set setup_margin [expr {$correlated ? 1 : 0}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
puts "eco: $input, hold margin $hold_margin ps, slew margin $::env(SLEW_MARGIN)%,\
  load margin $::env(CAP_MARGIN)%, setup target $setup_margin ps"

# Load the libraries, one timing corner each
define_corners {*}[lmap corner $corners { string cat $first_mode _ $corner }]
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner ${first_mode}_$corner $lib
  }
}
read_db $input
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Give every mode one scene a corner. The corners defined above belong to the
# first mode, so set it before any other.
foreach {mode sdc} $modes {
  set_mode $mode
  if {$mode ne $first_mode} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}

# Extract the routed wires, then read them into every scene. ASAP7 has one set
# of extraction rules, so the slow and the fast corner share the same RC.
# CORRELATED_RC=1 extracts as sign-off does, and repair then aims 1 ps above
# zero setup slack to cover the timers' own residual of 0.1 ps.
if {$correlated} {
  source [file join [file dirname [file normalize [info script]]] correlated_rc.tcl]
}
proc extract_routed {name} {
  set spef $::env(OBJECTS_DIR)/5_4_eco_$name.spef
  if {$::correlated} {
    extract_correlated $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
}
extract_routed before

# Read each mode's constraints behind the built tree, after the parasitics,
# since the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}

# Worst slacks of every scene in ps, and the electrical violations
proc timing_summary {} {
  set summary {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set summary $name setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set summary $name hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set summary electrical [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $summary
}
set before [timing_summary]

# Remove the fillers, then note each cell's master and place
set filler_count [llength [$block getInsts]]
remove_fillers
set filler_count [expr {$filler_count - [llength [$block getInsts]]}]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew and load on the extracted wires, then setup and hold where an
# endpoint misses. Hold repair also pads endpoints that meet the margin narrowly,
# so it runs only when one misses. Pins are not swapped and buffers are not
# removed, so that every changed net touches a changed cell.
global_route -start_incremental

# Free the listed ports of their case analysis while slew and load are checked.
# The timer gives a net held constant no slew, but sign-off still holds such a
# tree (scan_en's) to the slew limit. The tree stage keeps repair off that tree,
# so each driver over the limit is sized up here, one drive step a round, and
# each mode's constraints are read again after.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc stronger_master {name} {
  if {![regexp {^([A-Z]+)x([0-9]+)(p[0-9]+)?(f?)_(.+)$} $name -> kind drive fraction flavour suffix]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${kind}x(\[0-9\]+)f?_${suffix}\$" [$master getName] -> other]
          && $other > $drive && $other < $best_drive
          && [lsearch -glob $::env(DONT_USE_CELLS) [$master getName]] < 0} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}

set free_ports {}
if {[info exists ::env(ECO_FREE_PORTS)]} {
  set free_ports $::env(ECO_FREE_PORTS)
}
if {[llength $free_ports]} {
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports $free_ports]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set violators [slew_violators]
    puts "eco: $free_ports free, round $round: [llength $violators] pins over the slew limit"
    if {![llength $violators]} {
      break
    }
    set drivers {}
    foreach pin $violators {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger eq ""} {
        error "eco: no stronger cell for $name ([[$inst getMaster] getName])"
      }
      puts "eco: $name [[$inst getMaster] getName] -> $stronger"
      replace_cell $name $stronger
    }
  }
  foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc -mode $mode $sdc
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal -verbose
}

# Sort the cells into added, resized and moved
proc changed_cells {block cells} {
  set changes [dict create added {} resized {} moved {} removed {} names {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      set kind added
    } else {
      lassign [dict get $cells $name] master x y orient
      if {[[$inst getMaster] getName] ne $master} {
        set kind resized
      } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        set kind moved
      } else {
        continue
      }
    }
    dict lappend changes $kind $inst
    dict set changes names $name $kind
  }
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}
set changes [changed_cells $block $cells]
set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]

# Keep the routed database as it was read if nothing changed. The rows are
# filled again only for the checks below.
set repaired [expr {[llength $changed] || [llength [dict get $changes removed]]}]
if {!$repaired} {
  global_route -end_incremental
  puts "eco: nothing to repair"
  filler_placement $::env(FILL_CELLS)
  set refilled [expr {[llength [$block getInsts]] - [dict size $cells]}]
  if {$refilled != $filler_count} {
    error "eco: $refilled fillers placed again where the input had $filler_count"
  }
  set after $before
  set rerouted 0
  set router_violations "none, nothing routed"
} else {
  if {[llength [dict get $changes removed]]} {
    error "eco: repair removed [llength [dict get $changes removed]] cells ([lrange [dict get $changes removed] 0 4])"
  }

  # Legalize the new and changed cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changes names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changes [changed_cells $block $cells]
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]

  # Remove the wires of every net on those cells and route them again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $nets]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set router_violations [drt::detailed_route_num_drvs]

  # Repair antenna faults on the new wires, and route those nets again
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    set router_violations [drt::detailed_route_num_drvs]
  }

  # Fill the rows again and join the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Time the block again on the new wires
  extract_routed after
  set after [timing_summary]
}

# Check placement, the design rules, antennas and opens
set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} {
  puts "eco: $message"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt
set drc_violations 0
set report [open $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_violations
  }
}
close $report
set antenna_violations [check_antennas]
set routed [design_is_routed]

# Print the summary
puts "eco: summary"
puts [format "eco:   %-12s %10s %10s %10s %10s" scene "setup was" "setup now" "hold was" "hold now"]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "eco:   %-12s %10.2f %10.2f %10.2f %10.2f" $name \
    [dict get $before $name setup] [dict get $after $name setup] \
    [dict get $before $name hold] [dict get $after $name hold]]
}
puts "eco:   slew, load and fanout violations [dict get $before electrical] before, [dict get $after electrical] after"
puts "eco:   cells added [llength [dict get $changes added]], resized [llength [dict get $changes resized]],\
  moved [llength [dict get $changes moved]]"
puts "eco:   nets rerouted $rerouted, router violations $router_violations"
puts "eco:   placement faults $placement_faults, DRC violations $drc_violations,\
  antenna violations $antenna_violations, routed [expr {$routed ? "yes" : "no"}]"

# Save the database only if every check passed
if {$placement_faults || $drc_violations || $antenna_violations || !$routed
    || ($repaired && $router_violations)} {
  puts "eco: FAIL, nothing saved"
  exit 1
}
if {$repaired} {
  write_db $output
} else {
  file copy -force $input $output
}
puts "eco: PASS, saved $output"
