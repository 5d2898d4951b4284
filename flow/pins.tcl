# Pin placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]

# Place pins evenly from the top of the band downwards, on the horizontal layer
proc place_edge_column {names x y_top pitch} {
  set y $y_top
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Place pins evenly from west to east, on the vertical layer
proc place_edge_row {names x_left y pitch} {
  set x $x_left
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Pitch in whole tracks that spreads pins over a length
proc spread_pitch {length count} {
  set track 0.048
  set tracks [expr {int(floor($length / $count / $track))}]
  if {$tracks < 2} {
    error "pins: $count pins do not fit in $length um"
  }
  return [expr {$tracks * $track}]
}

set band_y0 $::floorplan::band_y0
set band_y1 $::floorplan::band_y1
set band_margin 0.5
set band_length [expr {$band_y1 - $band_y0 - 2 * $band_margin}]

# Request ports on the west edge, port 0 northmost
set request_pins {}
for {set port 0} {$port < 4} {incr port} {
  lappend request_pins req${port}_valid req${port}_ready
  for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend request_pins "req${port}_data\[$bit\]"
  }
}
set pitch [spread_pitch $band_length [llength $request_pins]]
set y_top [expr {($band_y0 + $band_y1 + ([llength $request_pins] - 1) * $pitch) / 2.0}]
place_edge_column $request_pins $::floorplan::die_x0 $y_top $pitch

# Grant ports on the east edge, port 0 northmost
set grant_pins {}
for {set port 0} {$port < 4} {incr port} {
  lappend grant_pins gnt${port}_valid
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend grant_pins "gnt${port}_data\[$bit\]"
  }
}
set pitch [spread_pitch $band_length [llength $grant_pins]]
set y_top [expr {($band_y0 + $band_y1 + ([llength $grant_pins] - 1) * $pitch) / 2.0}]
place_edge_column $grant_pins $::floorplan::die_x1 $y_top $pitch

# Clock and reset on the north edge, in the spine
set spine_x0 [expr {[::floorplan::pair_x 0] + $::floorplan::pair_w}]
set spine_center [expr {$spine_x0 + $::floorplan::spine_width / 2.0}]
place_edge_row {clk rst_n} [expr {$spine_center - 1.0}] $::floorplan::die_y1 2.0

# Scan ports on the south edge, in the spine, chain 0 westmost
set scan_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} {
    lappend scan_pins scan_en
  }
}
set pitch [spread_pitch [expr {$::floorplan::spine_width - 2.0}] [llength $scan_pins]]
set x_left [expr {$spine_center - ([llength $scan_pins] - 1) * $pitch / 2.0}]
place_edge_row $scan_pins $x_left $::floorplan::die_y0 $pitch

# Check that no port was left to the default placer
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "pins: [llength $request_pins] request, [llength $grant_pins] grant, 2 clock and reset, [llength $scan_pins] scan"
