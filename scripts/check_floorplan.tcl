# Floorplan and scan check

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
source [file join [file dirname [info script]] .. flow floorplan.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc um {value} {
  return [expr {$value / double($::floorplan::dbu)}]
}

# Settings of the flow
set config [read [open $::env(FLOW_CONFIG)]]
foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $name = (\\S+)" $config -> value] || $value ne $want} {
    fail "$name is not $want in the flow settings"
  } else {
    pass "$name = $value"
  }
}

# Outline and utilization
set die_w [expr {$::floorplan::die_x1 - $::floorplan::die_x0}]
set die_h [expr {$::floorplan::die_y1 - $::floorplan::die_y0}]
set aspect [expr {$die_h / $die_w}]
if {$aspect < 1.386 || $aspect > 1.414} {
  fail [format "die aspect %.4f lies outside 1.386 to 1.414" $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f" $die_w $die_h $aspect]
}
set core_area [expr {($::floorplan::core_x1 - $::floorplan::core_x0) * ($::floorplan::core_y1 - $::floorplan::core_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < 50.0 || $utilization > 65.0} {
  fail [format "utilization %.1f%% lies outside 50 to 65%%" $utilization]
} else {
  pass [format "utilization %.1f%% of a %.0f um2 core" $utilization $core_area]
}

# SRAM orientation and position
set srams [::floorplan::srams]
set halo 2.0
dict for {bank inst} $srams {
  set slot [::floorplan::bank_slot $bank]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set problems {}
  if {[$inst getOrient] ne [dict get $slot orient]} {
    lappend problems "turned [$inst getOrient], not [dict get $slot orient]"
  }
  if {[dict get $slot row] eq "north" && abs($y1 - $::floorplan::core_y1) > 0.1} {
    lappend problems [format "top %.3f is not at the core's north edge" $y1]
  }
  if {[dict get $slot row] eq "south" && abs($y0 - $::floorplan::core_y0) > 0.1} {
    lappend problems [format "bottom %.3f is not at the core's south edge" $y0]
  }
  lassign [::floorplan::channel_box [dict get $slot pair] [dict get $slot row]] channel_x0 - channel_x1 -
  set edge [expr {[dict get $slot side] eq "left" ? $x1 : $x0}]
  set mouth [expr {[dict get $slot side] eq "left" ? $channel_x0 : $channel_x1}]
  if {abs($edge - $mouth) > 0.1} {
    lappend problems [format "edge %.3f misses its channel at %.3f" $edge $mouth]
  }
  if {[$inst isFixed] == 0} {
    lappend problems "not fixed"
  }
  if {[llength $problems] > 0} {
    fail "bank $bank SRAM [$inst getName]: [join $problems {, }]"
  } else {
    pass [format "bank %d SRAM %s at %.3f %.3f" $bank [dict get $slot orient] $x0 $y0]
  }
}

# Keep-outs: no cell over an SRAM or its halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {bank sram} $srams {
    set keep [$sram getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    if {[$box xMin] < [$keep xMax] + $margin && [$box xMax] > [$keep xMin] - $margin
        && [$box yMin] < [$keep yMax] + $margin && [$box yMax] > [$keep yMin] - $margin} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie over an SRAM or within $halo um of it"
} else {
  pass "no cell within $halo um of an SRAM"
}

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc on_edge {box edge} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    west {return [expr {abs($x0 - $::floorplan::die_x0) < 0.01}]}
    east {return [expr {abs($x1 - $::floorplan::die_x1) < 0.01}]}
    north {return [expr {abs($y1 - $::floorplan::die_y1) < 0.01}]}
    south {return [expr {abs($y0 - $::floorplan::die_y0) < 0.01}]}
  }
}

set misplaced {}
set port_top {}
set port_bottom {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    req* {set edge west}
    gnt* {set edge east}
    clk - rst_n {set edge north}
    scan* {set edge south}
    default {set edge none}
  }
  set box [pin_box $name]
  if {$box eq "" || $edge eq "none" || ![on_edge $box $edge]} {
    lappend misplaced $name
    continue
  }
  if {[regexp {^(req|gnt)(\d)_} $name -> side port]} {
    set y [lindex $box 1]
    if {$y < $::floorplan::band_y0 - 1.0 || $y > $::floorplan::band_y1 + 1.0} {
      lappend misplaced $name
    }
    set key $side$port
    dict set port_top $key [expr {[dict exists $port_top $key] ? max([dict get $port_top $key], $y) : $y}]
    dict set port_bottom $key [expr {[dict exists $port_bottom $key] ? min([dict get $port_bottom $key], $y) : $y}]
  }
}
foreach side {req gnt} {
  for {set port 0} {$port < 3} {incr port} {
    if {[dict get $port_bottom $side$port] <= [dict get $port_top $side[expr {$port + 1}]]} {
      lappend misplaced "$side$port (not north of port [expr {$port + 1}])"
    }
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their side or order: [lrange $misplaced 0 9]"
} else {
  pass "requests west, grants east, beside the band with port 0 northmost, clock and reset north, scan south"
}

# Scan chains: follow each from scan_in through SI and QN, across buffers, to scan_out
proc next_stage {net visited} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] && [$iterm isInputSignal] && ![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend found {*}[next_stage [$out getNet] $visited]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Count the scan flops, leaving out the spares by name
# A spare flop stays out of the chains until a fix stitches it in, and each one so
# used allows one more flop of difference between the chains' lengths.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
proc is_spare {inst} {
  global spare_prefix
  return [expr {$spare_prefix ne "" && [string first $spare_prefix [string map {\\ {}} [$inst getName]]] == 0}]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[is_spare $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set used_spares 0
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net != "NULL" && $length <= $scan_flops} {
    set stages [next_stage $net [dict create]]
    if {[llength $stages] != 1} {
      set end "a fork or dead end after $length flops ([llength $stages] branches)"
      break
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    if {[is_spare $object]} {
      incr used_spares
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1 + $used_spares || $chained != $scan_flops + $used_spares} {
  fail "chains of $lengths flops hold $chained of $scan_flops scan flops and $used_spares of $spare_flops spare flops"
} else {
  pass "8 chains of $shortest to $longest flops hold all $scan_flops scan flops and $used_spares of $spare_flops spare flops"
}

# M7 reservation: no shape of the block on M7 inside a group, and a third of the tracks kept
set m7 [[[ord::get_db] getTech] findLayer M7]
set groups [::floorplan::m7_groups]
set in_group 0
proc crosses_group {x0 x1 groups} {
  foreach group $groups {
    if {$x0 < [lindex $group 1] - 1e-6 && $x1 > [lindex $group 0] + 1e-6} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] == $m7 && [crosses_group [um [$box xMin]] [um [$box xMax]] $groups]} {
        incr in_group
      }
    }
  }
}

# Walk the routed wires, whose vias are judged by their M7 boxes at the placed offset
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] == $m7} {
            lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]
          }
        }
      } elseif {[$shape getTechLayer] == $m7} {
        lappend boxes [list [$shape xMin] [$shape xMax]]
      }
      foreach box $boxes {
        if {[crosses_group [um [lindex $box 0]] [um [lindex $box 1]] $groups]} {
          incr in_group
        }
      }
    }
  }
}
puts "check_floorplan: $routed routed nets walked for M7"

# Pins and blockages on M7
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] == $m7 && [crosses_group [um [$box xMin]] [um [$box xMax]] $groups]} {
        incr in_group
      }
    }
  }
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7 && [$box yMin] <= round($::floorplan::die_y0 * $dbu) && [$box yMax] >= round($::floorplan::die_y1 * $dbu)} {
    incr blocked
  }
}
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set kept 0
foreach x $tracks {
  if {[crosses_group [expr {[um $x] - 0.0001}] [expr {[um $x] + 0.0001}] $groups]} {
    incr kept
  }
}
set share [expr {double($kept) / [llength $tracks]}]
if {$in_group > 0} {
  fail "$in_group shapes of the block lie on M7 inside a reserved group"
} elseif {$blocked < [llength $groups]} {
  fail "$blocked of [llength $groups] groups carry an M7 blockage over the full height"
} elseif {$share < 1.0 / 3.0} {
  fail [format "groups keep %.3f of the M7 tracks, under a third" $share]
} else {
  pass [format "M7: %d groups blocked, %d of %d tracks kept (%.3f), no block shape inside" [llength $groups] $kept [llength $tracks] $share]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
