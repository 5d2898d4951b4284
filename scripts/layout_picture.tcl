# Layout pictures

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_DIR)
file mkdir $out
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]

# Save cells, macros and pins with the supply grid and the M7 straps
save_image -width $width $out/grid.png
puts "layout_picture: $out/grid.png"

# Save the cells and any signal wires, without the supplies and fill
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} $out/placed.png
puts "layout_picture: $out/placed.png"

# Save placement density and estimated routing demand
save_image -width $width -display_option {{Heat Maps/Placement Density} true} $out/density.png
puts "layout_picture: $out/density.png"
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/congestion.png
puts "layout_picture: $out/congestion.png"

# Mark the signal pins, since a pin shape is too small to see at this width
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set long [expr {round(3.0 * $dbu)}]
set short [expr {round(0.6 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set layer [expr {[string match req* $name] ? "M2" : ([string match gnt* $name] ? "M3" : "M6")}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x - [$die xMin] < $long || [$die xMax] - $x < $long} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $long}] [expr {$y - $short}] [expr {$x + $long}] [expr {$y + $short}]
  } else {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $short}] [expr {$y - $long}] [expr {$x + $short}] [expr {$y + $long}]
  }
}

# Save SRAMs, cells, pin marks and the reserved M7 groups, without wiring and fill.
# Cells are left out of the drawing below about 700 pixels, so this one is never smaller.
set hidden {}
foreach kind {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend hidden -display_option [list "Nets/$kind" false]
}
save_image -width [expr {max($width, 700)}] {*}$hidden -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Instances/Names} false} $out/overview.png
puts "layout_picture: $out/overview.png (request pins red on M2 marks, grant pins green on M3, others on M6)"
