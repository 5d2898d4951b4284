# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set stripe [expr {10.0 * $dbu}]

# Place the cells roughly first when the fixed pins made the flow skip that placement
set placed 0
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {[llength $scan_flops] == 0} {
  error "scan_stitch: no scan flops"
}
if {$placed < [llength $scan_flops]} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Find the reset register, fed from rst_n, which must sit inside a chain
set reset_register ""
set rst_net [[$block findBTerm rst_n] getNet]
foreach iterm [$rst_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set reset_register [$iterm getInst]
  }
}

# Centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the chain tails: the grant valid and request ready registers
# A chain must end on a flop that reset sets, or scan_out stays unknown after reset in
# functional mode. These eight are reset and already drive ports of their own.
set tails {}
set body {}
foreach inst $scan_flops {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_gnt_xbar.gnt_valid_q\[*} $name] || [string match {g_port\[*\].u_port.ready_q*} $name]} {
    lappend tails $inst
  } else {
    lappend body $inst
  }
}
if {[llength $tails] != $chains} {
  error "scan_stitch: [llength $tails] tail registers found, $chains expected: [lmap inst $tails {$inst getName}]"
}
set tails [lmap item [lsort -integer -index 1 [lmap inst $tails {list $inst [lindex [centre $inst] 0]}]] {lindex $item 0}]

# Cut the other flops into vertical slices of equal count, west to east
set by_x [lsort -integer -index 1 [lmap inst $body {list $inst [lindex [centre $inst] 0]}]]
set count [llength $by_x]

# Order each slice as a U from the south edge: up its west half, down its east half,
# across each stripe of rows in turns, so every hop is short
proc stripe_order {flops stripe upward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {int($y / $stripe)}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $along]
  }
  return [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $item 0}]
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  set half [expr {[llength $slice] / 2}]
  set west [stripe_order [lrange $slice 0 [expr {$half - 1}]] $stripe 1]
  set east [stripe_order [lrange $slice $half end] $stripe 0]
  lappend order [concat $west $east]
}

# Keep the reset register away from both ends of its chain
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set at [lsearch -exact $flops $reset_register]
  if {$at == 0 || $at == [llength $flops] - 1} {
    set other [expr {$at == 0 ? 1 : $at - 1}]
    set flops [lreplace $flops $at $at [lindex $flops $other]]
    set flops [lreplace $flops $other $other $reset_register]
    lset order $chain $flops
  }
}

# End each chain on a tail, the westmost tail on the westmost chain
for {set chain 0} {$chain < $chains} {incr chain} {
  set tail [lindex $tails $chain]
  lassign [centre [lindex $order $chain end]] x0 y0
  lassign [centre $tail] x1 y1
  lset order $chain [concat [lindex $order $chain] [list $tail]]
  puts [format "scan_stitch: chain %d ends on %s, %.1f um from the flop before it" $chain [$tail getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}

# Net that a pin drives, made when it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch scan_in through QN to SI to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_stitch: no port pair for chain $chain"
  }

  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_${chain}_[llength [$net getITerms]]_[$inst getId]"]
  }

  # Drop the tie that held scan_out low, then drive the port from the last flop
  set tie_net [$scan_out getNet]
  if {$tie_net != "NULL"} {
    $scan_out disconnect
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  puts [format "scan_stitch: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

if {$reset_register ne ""} {
  puts "scan_stitch: reset register [$reset_register getName] kept inside its chain"
}
