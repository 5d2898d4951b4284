# M7 reservation check

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(M7_DEF)
source [file join [file dirname [info script]] .. flow floorplan.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set m7 [[[ord::get_db] getTech] findLayer M7]
set reported 10
puts "check_m7: $::env(M7_DEF)"

# Groups in database units
set groups {}
foreach group [::floorplan::m7_groups] {
  lappend groups [list [expr {round([lindex $group 0] * $dbu)}] [expr {round([lindex $group 1] * $dbu)}]]
}
set width [expr {$::floorplan::die_x1 - $::floorplan::die_x0}]
set expected [expr {int(ceil($width / $::floorplan::m7_group_pitch))}]
if {[llength $groups] != $expected} {
  puts "check_m7: FAIL [llength $groups] groups over a die $width um wide, $expected expected"
  exit 1
}
puts [format "check_m7: %d groups of %.3f um on a %.3f um pitch from x = %.3f um" \
  [llength $groups] $::floorplan::m7_group_width $::floorplan::m7_group_pitch $::floorplan::die_x0]

# Count a shape on M7 that overlaps a group, and name the first few
set intruders 0
set shapes 0
proc judge {what layer x0 y0 x1 y1} {
  global m7 groups intruders shapes reported dbu
  if {$layer != $m7} {
    return
  }
  incr shapes
  foreach group $groups {
    if {$x0 < [lindex $group 1] && $x1 > [lindex $group 0]} {
      incr intruders
      if {$intruders <= $reported} {
        puts [format "check_m7: %s at x %.3f to %.3f, y %.3f to %.3f lies in the group at %.3f um" $what \
          [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
          [expr {[lindex $group 0] / double($dbu)}]]
      }
      return
    }
  }
}

# Judge each layer of a placed via, whose outline gives its offset from the via's own origin
proc judge_via {what via x0 y0} {
  set outline [$via getBBox]
  set dx [expr {$x0 - [$outline xMin]}]
  set dy [expr {$y0 - [$outline yMin]}]
  foreach box [$via getBoxes] {
    judge $what [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

# Signal wires and their vias
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        judge_via "via of [$net getName]" $via [$shape xMin] [$shape yMin]
      } else {
        judge "wire of [$net getName]" [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Special nets, with their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        judge_via "special via of [$net getName]" $via [$box xMin] [$box yMin]
      } else {
        judge "special wire of [$net getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      judge "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Cell and macro geometry at its placed position
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] == $m7} {
      set rect [$obstruction getBox]
      $transform apply $rect
      judge "blockage of [$inst getName]" $m7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] == $m7} {
          set rect [$box getBox]
          $transform apply $rect
          judge "pin [$mterm getName] of [$inst getName]" $m7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
      }
    }
  }
}

# Share of the M7 tracks that the groups keep
set grid [$block findTrackGrid $m7]
if {$grid == "NULL"} {
  puts "check_m7: FAIL no M7 track grid"
  exit 1
}
set tracks [$grid getGridX]
set kept 0
foreach x $tracks {
  foreach group $groups {
    if {$x > [lindex $group 0] && $x < [lindex $group 1]} {
      incr kept
      break
    }
  }
}
set share [expr {double($kept) / [llength $tracks]}]

set failures 0
if {$intruders > 0} {
  puts "check_m7: FAIL $intruders of $shapes M7 shapes lie inside a reserved group"
  incr failures
} else {
  puts "check_m7: pass none of $shapes M7 shapes lies inside a reserved group"
}
if {$share < 1.0 / 3.0} {
  puts [format "check_m7: FAIL the groups keep %d of %d M7 tracks (%.3f), under a third" $kept [llength $tracks] $share]
  incr failures
} else {
  puts [format "check_m7: pass the groups keep %d of %d M7 tracks (%.3f)" $kept [llength $tracks] $share]
}
if {$failures > 0} {
  exit 1
}
puts "check_m7: all checks passed"
