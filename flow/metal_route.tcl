# Route the changed nets of a metal-only fix, every other net held

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(METAL_NETS)]]] "\n"]
foreach net_name $changed {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal_route: changed net $net_name is missing or still wired"
  }
  set route($net_name) 1
}

# Hold every other net: its wires become special wires, which the router keeps as
# they are and routes around. Wire type FIXED and dont_touch do not stop the
# router from moving a neighbour, the clock included.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[info exists route([$net getName])] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_route: [llength $changed] nets to route, $held held with $boxes shapes as special wiring"

# Route the changed nets on M2 to M5, below the frozen masks
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(METAL_DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
puts "metal_route: detailed routing left $violations violations"

# Report each routed net's length and layers
set total 0
foreach net_name $changed {
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL"} {
    error "metal_route: $net_name has no wiring after routing"
  }
  set layers {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  set length [expr {[$wire getLength] / double([$block getDefUnits])}]
  set total [expr {$total + $length}]
  puts [format "metal_route: %-22s %7.2f um  %s" $net_name $length [lsort [dict keys $layers]]]
}
puts [format "metal_route: %d nets routed, %.1f um of wire" [llength $changed] $total]
write_def $::env(METAL_ROUTED_DEF)
if {$violations > 0} {
  error "metal_route: FAIL $violations routing violations, see $::env(METAL_DRC_REPORT)"
}
