# Layout picture with marked cells

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Mark each cell of the functional patch, or those named by the patterns in MARK_PATTERN, on M2,
# since a cell is too small to see here
set pattern [expr {[info exists ::env(MARK_PATTERN)] ? $::env(MARK_PATTERN) : "eco_*"}]
set image [expr {[info exists ::env(MARK_IMAGE)] ? $::env(MARK_IMAGE) : "eco_cells.png"}]
set marked 0
set margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach glob $pattern {
    if {[string match $glob $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M2] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr marked
}
if {$marked == 0} {
  puts "eco_picture: FAIL no cell named $pattern in $::env(PICTURE_DEF)"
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
  -display_option {{Misc/Instances/Names} false} $out/$image
puts "eco_picture: $marked cells named $pattern marked on M2 in $out/$image"
