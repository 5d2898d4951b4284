# Bank clock gates

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu

# Follow a clock net through buffers to the SRAM that it clocks
proc clocked_sram {net depth} {
  if {$net == "NULL" || $depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::floorplan::macro_master && [[$iterm getMTerm] getName] eq "clk"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set found [clocked_sram [$out getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Free site in a row near x, clear of placed cells
proc free_spot {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y [$box yMin]
  set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < $y + [$box dy] && [$ibox yMax] > $y} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "channels: no free site near $x in row [$row getName]"
}

# Put each bank clock gate at its channel mouth, inside the band, on the bank's side
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sram [clocked_sram [[$inst findITerm GCLK] getNet] 0]
  if {$sram eq ""} {
    continue
  }
  set bank [::floorplan::bank_of [$sram getName]]
  set slot [::floorplan::bank_slot $bank]
  lassign [::floorplan::channel_box [dict get $slot pair] [dict get $slot row]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 + ([dict get $slot side] eq "left" ? -3.0 : 2.0)}]
  set y [expr {[dict get $slot row] eq "north" ? $::floorplan::band_y1 - 3.0 : $::floorplan::band_y0 + 3.0}]

  # Find the row under the mouth and a free place in it
  set target_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y * $dbu && [$box yMax] > $y * $dbu && [$box xMin] <= $x * $dbu && [$box xMax] > $x * $dbu} {
      set target_row $row
      break
    }
  }
  if {$target_row eq ""} {
    error "channels: no row at the mouth of bank $bank"
  }
  set width [[$inst getMaster] getWidth]
  set place_x [free_spot $target_row [expr {round($x * $dbu)}] $width]
  $inst setOrient [$target_row getOrient]
  $inst setLocation $place_x [[$target_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "channels: bank %d clock gate %s at %.3f %.3f" $bank [$inst getName] [expr {$place_x / double($dbu)}] [expr {[[$target_row getBBox] yMin] / double($dbu)}]]
  incr gates
}
if {$gates != 8} {
  error "channels: $gates bank clock gates found at SRAM clocks, 8 expected"
}
