# Functional ECO on the routed database

# Read the settings and the patch
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
source $::env(ECO_PATCH)
puts "eco: $input, patch $::env(ECO_PATCH): [llength $eco_cells] cells,\
  [llength $eco_endpoints] changed endpoints"

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $input
source $::env(SET_RC_TCL)
set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell's master and place, then take out the fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set filler_count [dict size $cells]
remove_fillers
set filler_count [expr {$filler_count - [llength [$block getInsts]]}]
global_route -start_incremental

# Nets whose pins change, to be routed again
set touched {}

# Find the net that a patch entry names: a new net, a port's net, or the net
# on an existing driver's pin
proc patch_net {block entry} {
  lassign $entry kind name driver pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name in the layout"
      }
      return [$bterm getNet]
    }
    old {
      set inst [$block findInst $driver]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: neither driver $driver/$pin nor net $name is in the layout"
      }
      return $net
    }
  }
  error "eco: unknown patch entry $entry"
}

# Create the new cells and connect them
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [patch_net $block [lrange $connection 1 end]]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Move each changed endpoint to its new cone, and keep the old net for the sweep
set orphans {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint cell $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set net [patch_net $block [lrange $endpoint 2 end]]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old_net ne "NULL"} {
    lappend orphans [$old_net getName]
    dict set touched [$old_net getName] $old_net
  }
}

# Count a net's loads: input pins and output ports
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Sweep the gates that drive nothing now, back through their fan-in. Registers,
# macros, clock gates and tie cells stay.
set removed {}
while {[llength $orphans]} {
  set orphans [lassign $orphans name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
        || [string match "ICG*" [$master getName]] || [string match "TIE*" [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        lappend orphans [$input_net getName]
        dict set touched [$input_net getName] $input_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] swept, [llength $eco_dead_cells] in the patch's estimate"

# Drop nets that the sweep emptied
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# Place each new cell at the mean of the placed cells that it connects to, in
# rounds so that cells fed only by new cells follow their drivers
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      lappend placed_now [list $inst [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    } else {
      lappend waiting $inst
    }
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to no placed cell"
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every start cell must stay where it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
    }
  }
}

# Remove the wires of the touched nets and route them again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [dict size $touched]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# Repair antenna faults on the new wires, and route those nets again
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Check placement, the design rules, antennas and opens
set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} {
  puts "eco: $message"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/5_5_functional_eco_check_drc.rpt
set drc_violations 0
set report [open $::env(REPORTS_DIR)/5_5_functional_eco_check_drc.rpt]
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
puts "eco:   cells added [llength $added], removed [llength $removed], start cells moved $moved"
puts "eco:   nets rerouted $rerouted, router violations $router_violations"
puts "eco:   placement faults $placement_faults, DRC violations $drc_violations,\
  antenna violations $antenna_violations, routed [expr {$routed ? "yes" : "no"}]"
set report [open $::env(REPORTS_DIR)/5_5_functional_eco_cells.txt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name [lindex [dict get $cells $name] 0]"
}
close $report

# Save the database only if every check passed
if {$placement_faults || $drc_violations || $antenna_violations || !$routed || $router_violations || $moved} {
  puts "eco: FAIL, nothing saved"
  exit 1
}
write_db $output
puts "eco: PASS, saved $output"
