# Release 1.1 ECO cells

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Mark each cell of the functional patch on M2, since a cell is too small to see here
set marked 0
set margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match "eco_*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M2] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr marked
}
if {$marked == 0} {
  puts "eco_picture: FAIL no cell of the patch in $::env(PICTURE_DEF)"
  exit 1
}

# Save SRAMs and cells with the marks, without wiring, fill and upper layers
set hidden {}
foreach kind {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
  lappend hidden -display_option [list "Nets/$kind" false]
}
foreach layer {M6 M7 M8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
set out $::env(PICTURE_DIR)
file mkdir $out
save_image -width 700 {*}$hidden -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Instances/Names} false} $out/eco_cells.png
puts "eco_picture: $marked cells of the patch marked on M2 in $out/eco_cells.png"
