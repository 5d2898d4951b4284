# M7 reservation

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set m7 [[[ord::get_db] getTech] findLayer M7]
set die_y0 [expr {round($::floorplan::die_y0 * $dbu)}]
set die_y1 [expr {round($::floorplan::die_y1 * $dbu)}]

# Block M7 inside every group, over the full height of the die
set groups {}
foreach group [::floorplan::m7_groups] {
  set x0 [expr {round([lindex $group 0] * $dbu)}]
  set x1 [expr {round([lindex $group 1] * $dbu)}]
  odb::dbObstruction_create $block $m7 $x0 $die_y0 $x1 $die_y1
  lappend groups [list $x0 $x1]
}

# Check that no supply shape of the block lies on M7 inside a group
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] != $m7} {
        continue
      }
      foreach group $groups {
        if {[$box xMin] < [lindex $group 1] && [$box xMax] > [lindex $group 0]} {
          incr intruders
          puts [format "m7_reservation: %s strap at x %.3f to %.3f lies in a group" [$net getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
}
if {$intruders > 0} {
  error "m7_reservation: $intruders M7 shapes lie in reserved groups"
}
puts "m7_reservation: [llength $groups] groups of $::floorplan::m7_group_width um on a $::floorplan::m7_group_pitch um pitch"
