# SRAM placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set macro_w $::floorplan::macro_w
set macro_h $::floorplan::macro_h

# M4 track grid, which the SRAM pins must sit on
set m4 [[[ord::get_db] getTech] findLayer M4]
set grid [$block findTrackGrid $m4]
set track_y0 [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
set track_step [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]

# Centre of the lowest signal pin, from the SRAM's own origin
set master [[ord::get_db] findMaster $::floorplan::macro_master]
set pin_y $macro_h
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_y [expr {min($pin_y, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    }
  }
}

# Lowest y at or above a wanted one that puts the pins on M4 tracks
proc on_track_y {wanted flipped pin_y macro_h track_y0 track_step} {
  set pin_offset [expr {$flipped ? $macro_h - $pin_y : $pin_y}]
  set steps [expr {ceil(($wanted + $pin_offset - $track_y0) / $track_step - 1e-6)}]
  return [expr {$track_y0 + $steps * $track_step - $pin_offset}]
}

# Place each bank's SRAM with its pins toward its channel
dict for {bank inst} [::floorplan::srams] {
  set slot [::floorplan::bank_slot $bank]
  set x [::floorplan::pair_x [dict get $slot pair]]
  if {[dict get $slot side] eq "right"} {
    set x [expr {$x + $macro_w + $::floorplan::channel_width}]
  }

  # North SRAMs are flipped in y, so their controls face the band
  set orient [dict get $slot orient]
  set flipped [expr {$orient in {R180 MX}}]
  if {[dict get $slot row] eq "north"} {
    set y [on_track_y [expr {$::floorplan::core_y1 - $macro_h - $track_step}] $flipped $pin_y $macro_h $track_y0 $track_step]
  } else {
    set y [on_track_y $::floorplan::core_y0 $flipped $pin_y $macro_h $track_y0 $track_step]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d %-40s %-4s at %8.3f %8.3f" $bank [$inst getName] $orient $x $y]
}
