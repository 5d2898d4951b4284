# Spare cell groups

source [file join [file dirname [file normalize [info script]]] floorplan.tcl]

# Share with the procs below, since the flow sources this file inside a proc
global dbu group_width rows row_height row_y0 taken

set block [ord::get_db_block]
set db [ord::get_db]
set dbu $::floorplan::dbu

# Cells of one group: name, master and the tie that holds its inputs
# Flop data, scan enable and scan input go low. The NAND, AND and AO/OA gates take
# the tie-high cell, so that each tie drives about half of the group's inputs.
set recipe {
  tielo TIELOx1_ASAP7_75t_L {}
  dff0  SDFHx1_ASAP7_75t_R  lo
  inv0  INVx2_ASAP7_75t_L   lo
  nor0  NOR2x1_ASAP7_75t_L  lo
  or0   OR2x2_ASAP7_75t_L   lo
  xor0  XOR2x1_ASAP7_75t_L  lo
  nor1  NOR2x1_ASAP7_75t_L  lo
  buf0  BUFx4_ASAP7_75t_L   lo
  inv1  INVx2_ASAP7_75t_L   lo
  dff1  SDFHx1_ASAP7_75t_R  lo
  nand0 NAND2x1_ASAP7_75t_L hi
  and0  AND2x2_ASAP7_75t_L  hi
  aoi0  AOI22x1_ASAP7_75t_L hi
  oai0  OAI22x1_ASAP7_75t_L hi
  nand1 NAND2x1_ASAP7_75t_L hi
  tiehi TIEHIx1_ASAP7_75t_L {}
}
set group_width 0
foreach {kind master_name tie} $recipe {
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "spare_cells: master $master_name is not in the kit"
  }
  incr group_width [$master getWidth]
}
puts [format "spare_cells: %d cells a group, %.3f um of row" [expr {[llength $recipe] / 3}] [expr {$group_width / double($dbu)}]]

# Collect the logic cells' centres
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "spare_cells: [llength $logic] placed logic cells"

# Count the pins named in SPARE_PORT_POINTS as logic too
# The clock tree's root buffers are placed at the clk pin after this step, so a
# layout whose own logic stays clear of that pin takes it as a point to reach.
if {[info exists ::env(SPARE_PORT_POINTS)]} {
  foreach port $::env(SPARE_PORT_POINTS) {
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL"} {
      error "spare_cells: no pin $port"
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $::floorplan::core_x0), $::floorplan::core_x1 - 0.5)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $::floorplan::core_y0), $::floorplan::core_y1 - 0.5)}]
    lappend logic [list $x $y]
    puts [format "spare_cells: pin %s counted as logic at %.2f %.2f" $port $x $y]
  }
}

# Spread count spots over sorted positions, so that the farthest one is as near as can be
# The spots cover the positions in stretches of equal reach, so that none lands in a
# stretch that holds no logic.
proc spread {positions count} {
  set low 0.0
  set high [expr {([lindex $positions end] - [lindex $positions 0]) / 2.0 + 0.01}]
  for {set round 0} {$round < 40} {incr round} {
    set reach [expr {($low + $high) / 2.0}]
    if {[llength [cover $positions $reach]] <= $count} {
      set high $reach
    } else {
      set low $reach
    }
  }
  set spots [cover $positions $high]
  while {[llength $spots] < $count} {
    lappend spots [lindex $positions [expr {[llength $positions] / 2}]]
  }
  return [lsort -real $spots]
}

# Spots that cover sorted positions within reach, from the lowest up
proc cover {positions reach} {
  set spots {}
  set covered_to -1e9
  foreach position $positions {
    if {$position > $covered_to} {
      lappend spots [expr {min($position + $reach, [lindex $positions end])}]
      set covered_to [expr {$position + 2.0 * $reach}]
    }
  }
  return $spots
}

# Place count groups along the logic in a column
proc column_spots {logic x0 x1 y0 y1 count region} {
  set heights {}
  foreach cell $logic {
    lassign $cell x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend heights $y
    }
  }
  if {[llength $heights] == 0} {
    puts "spare_cells: no logic in $region, groups spread over its whole height"
    set heights [list $y0 $y1]
  }

  # Spread the groups evenly over the whole column where SPARE_FULL_COLUMNS is set.
  # Repair after this step places buffers beyond the column's logic of the moment,
  # such as hold buffers behind the scan pins at the core edge.
  if {[info exists ::env(SPARE_FULL_COLUMNS)] && $::env(SPARE_FULL_COLUMNS) eq "1"} {
    set heights {}
    for {set y $y0} {$y < $y1} {set y [expr {$y + 0.5}]} {
      lappend heights $y
    }
  }
  set spots {}
  foreach y [spread [lsort -real $heights] $count] {
    lappend spots [list [expr {($x0 + $x1) / 2.0}] $y $region]
  }
  return $spots
}

# Three groups in each bank channel and two at its mouth
set spots {}
set macro_w $::floorplan::macro_w
set band_y0 $::floorplan::band_y0
set band_y1 $::floorplan::band_y1
foreach pair {0 1} {
  set channel_x0 [expr {[::floorplan::pair_x $pair] + $macro_w}]
  set channel_x1 [expr {$channel_x0 + $::floorplan::channel_width}]
  set channel_x [expr {($channel_x0 + $channel_x1) / 2.0}]
  lappend spots {*}[column_spots $logic $channel_x0 $channel_x1 $band_y1 $::floorplan::core_y1 3 "channel $pair north"]
  lappend spots {*}[column_spots $logic $channel_x0 $channel_x1 $::floorplan::core_y0 $band_y0 3 "channel $pair south"]
  foreach {mouth y} [list north [expr {$band_y1 - 3.0}] south [expr {$band_y0 + 3.0}]] {
    lappend spots [list [expr {$channel_x - 5.0}] $y "mouth $pair $mouth"]
    lappend spots [list [expr {$channel_x + 5.0}] $y "mouth $pair $mouth"]
  }
}

# Three in each port column and in the spine, north and south of the band
set pair_w $::floorplan::pair_w
set columns [list \
  west $::floorplan::core_x0 [::floorplan::pair_x 0] \
  spine [expr {[::floorplan::pair_x 0] + $pair_w}] [::floorplan::pair_x 1] \
  east [expr {[::floorplan::pair_x 1] + $pair_w}] $::floorplan::core_x1]
foreach {column x0 x1} $columns {
  lappend spots {*}[column_spots $logic $x0 $x1 $band_y1 $::floorplan::core_y1 3 "$column north"]
  lappend spots {*}[column_spots $logic $x0 $x1 $::floorplan::core_y0 $band_y0 3 "$column south"]
}

# Two rows of five across the band, spread along its logic
set band_x {}
foreach cell $logic {
  lassign $cell x y
  if {$y >= $band_y0 && $y < $band_y1} {
    lappend band_x $x
  }
}
foreach share {0.3 0.7} {
  set y [expr {$band_y0 + $share * ($band_y1 - $band_y0)}]
  foreach x [spread [lsort -real $band_x] 5] {
    lappend spots [list $x $y "band"]
  }
}

# Index the rows and what global placement put in each
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_y0 [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_y0 [expr {min($row_y0, [[$row getBBox] yMin])}]
}
proc row_index {y} {
  return [expr {int(floor(($y - $::row_y0) / double($::row_height)))}]
}
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set index [row_index [$box yMin]]} {$index <= [row_index [expr {[$box yMax] - 1}]]} {incr index} {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}

# Width of a span that placed cells cover
proc covered {index x0 x1} {
  set width 0
  if {[info exists ::taken($index)]} {
    foreach span $::taken($index) {
      lassign $span left right
      if {$left < $x1 && $right > $x0} {
        incr width [expr {min($right, $x1) - max($left, $x0)}]
      }
    }
  }
  return $width
}

# Find the least covered span of a group near a spot, within two rows and about 8 um
proc free_span {x y} {
  set best {}
  set target_x [expr {round(($x * $::dbu) - $::group_width / 2.0)}]
  foreach row $::rows {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $::dbu) > 2.5 * $::row_height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set index [row_index [$box yMin]]
    for {set step -150} {$step <= 150} {incr step 3} {
      set left [expr {[$box xMin] + (($target_x - [$box xMin]) / $site + $step) * $site}]
      if {$left < [$box xMin] || $left + $::group_width > [$box xMax]} {
        continue
      }
      set cost [expr {[covered $index $left [expr {$left + $::group_width}]] + abs($step) * $site / 2 + \
        abs(([$box yMin] + [$box yMax]) / 2 - $y * $::dbu) / 4}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $left $index]
      }
    }
  }
  if {$best eq ""} {
    error [format "spare_cells: no row near %.2f %.2f" $x $y]
  }
  return [lrange $best 1 end]
}

# Create, tie and place each group
set clock_net [$block findNet clk]
if {$clock_net == "NULL"} {
  error "spare_cells: no net clk"
}
set spares {}
set group 0
foreach spot $spots {
  lassign $spot x y region
  set prefix [format "spare_g%02d" $group]
  lassign [free_span $x $y] row left index
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set ties [dict create lo $low hi $high]

  set cell_x $left
  foreach {kind master_name tie} $recipe {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $tie]
      }
    }

    # Leave the flops free, since the tree builder stops on a dont_touch flop
    if {![string match dff* $kind]} {
      $inst setDoNotTouch true
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$master getWidth]}]
  }
  lappend taken($index) [list $left $cell_x]
  $low setDoNotTouch true
  $high setDoNotTouch true
  puts [format "spare_cells: %s at %7.2f %7.2f (%s), spot %7.2f %7.2f" $prefix \
    [expr {($left + $group_width / 2.0) / $dbu}] [expr {[[$row getBBox] yMin] / double($dbu)}] $region $x $y]
  incr group
}

# Join the supply pins, then legalize the spares with the design
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Report each group's spread after legalization
foreach inst $spares {
  $inst setPlacementStatus FIRM
  set prefix [string range [$inst getName] 0 8]
  set box [$inst getBBox]
  if {![info exists extent($prefix)]} {
    set extent($prefix) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $extent($prefix) x0 y0 x1 y1
  set extent($prefix) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
foreach prefix [lsort [array names extent]] {
  lassign $extent($prefix) x0 y0 x1 y1
  puts [format "spare_cells: %s legal in %.2f x %.2f um at %.2f %.2f" $prefix \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
puts "spare_cells: $group groups, [llength $spares] cells placed and fixed"
