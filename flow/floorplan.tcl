# Floorplan geometry

namespace eval ::floorplan {
  variable macro_master fakeram_256x128
  variable channel_width 20.0
  variable spine_width 15.0

  # M7 groups kept by the top level
  variable m7_group_width 2.048
  variable m7_group_pitch 6.144

  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  # Core and die in microns
  set core [$block getCoreArea]
  variable core_x0 [expr {[$core xMin] / double($dbu)}]
  variable core_y0 [expr {[$core yMin] / double($dbu)}]
  variable core_x1 [expr {[$core xMax] / double($dbu)}]
  variable core_y1 [expr {[$core yMax] / double($dbu)}]
  set die [$block getDieArea]
  variable die_x0 [expr {[$die xMin] / double($dbu)}]
  variable die_y0 [expr {[$die yMin] / double($dbu)}]
  variable die_x1 [expr {[$die xMax] / double($dbu)}]
  variable die_y1 [expr {[$die yMax] / double($dbu)}]

  # SRAM outline
  set master [[ord::get_db] findMaster $macro_master]
  if {$master == "NULL"} {
    error "floorplan: master $macro_master is not loaded"
  }
  variable macro_w [expr {[$master getWidth] / double($dbu)}]
  variable macro_h [expr {[$master getHeight] / double($dbu)}]

  # Columns: west, pair 0, spine, pair 1, east
  variable pair_w [expr {2 * $macro_w + $channel_width}]
  variable column_w [expr {($core_x1 - $core_x0 - 2 * $pair_w - $spine_width) / 2.0}]
  variable band_y0 [expr {$core_y0 + $macro_h}]
  variable band_y1 [expr {$core_y1 - $macro_h}]
  if {$column_w < 6.0 || $band_y1 - $band_y0 < 20.0} {
    error [format "floorplan: core %.1f x %.1f um leaves columns of %.1f um and a band of %.1f um" \
      [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $column_w [expr {$band_y1 - $band_y0}]]
  }
}

# Left edge of a facing pair (0 west, 1 east), on the site grid
proc ::floorplan::pair_x {pair} {
  variable core_x0
  variable column_w
  variable pair_w
  variable spine_width
  set x [expr {$core_x0 + $column_w + $pair * ($pair_w + $spine_width)}]
  return [expr {round($x / 0.054) * 0.054}]
}

# Bank channel as {x0 y0 x1 y1}; row is north or south
proc ::floorplan::channel_box {pair row} {
  variable macro_w
  variable channel_width
  variable core_y0
  variable core_y1
  variable band_y0
  variable band_y1
  set x0 [expr {[pair_x $pair] + $macro_w}]
  set x1 [expr {$x0 + $channel_width}]
  if {$row eq "north"} {
    return [list $x0 $band_y1 $x1 $core_y1]
  }
  return [list $x0 $core_y0 $x1 $band_y0]
}

# Place of a bank's SRAM: pair, row, side and orientation that turns its pins to the channel
proc ::floorplan::bank_slot {bank} {
  set row [expr {$bank < 4 ? "north" : "south"}]
  set pair [expr {($bank % 4) / 2}]
  set side [expr {$bank % 2 ? "right" : "left"}]
  set orient [dict get {north,left R180 north,right MX south,left MY south,right R0} "$row,$side"]
  return [dict create row $row pair $pair side $side orient $orient]
}

# Bank number from a hierarchical instance name
proc ::floorplan::bank_of {name} {
  if {![regexp {bank\D*?(\d+)} $name -> bank]} {
    error "floorplan: no bank number in $name"
  }
  return $bank
}

# SRAM instances by bank
proc ::floorplan::srams {} {
  variable block
  variable macro_master
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set bank [bank_of [$inst getName]]
    if {[dict exists $found $bank] || $bank > 7} {
      error "floorplan: bank $bank is taken twice or out of range ([$inst getName])"
    }
    dict set found $bank $inst
  }
  if {[dict size $found] != 8} {
    error "floorplan: [dict size $found] SRAMs of $macro_master found, 8 expected"
  }
  return $found
}

# M7 groups over the die as {x0 x1} pairs
proc ::floorplan::m7_groups {} {
  variable die_x0
  variable die_x1
  variable m7_group_width
  variable m7_group_pitch
  set groups {}
  for {set x $die_x0} {$x < $die_x1} {set x [expr {$x + $m7_group_pitch}]} {
    lappend groups [list $x [expr {min($x + $m7_group_width, $die_x1)}]]
  }
  return $groups
}
