# Layout picture with the used spares and changed nets marked

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Mark each used spare on M2, since a cell is too small to see at this width
set margin [expr {round(1.0 * $dbu)}]
set spares 0
foreach line [split [read [open $::env(MARK_USED)]] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} {
    continue
  }
  set inst [$block findInst [lindex $line 2]]
  if {$inst eq "NULL"} {
    puts "metal_picture: FAIL no spare [lindex $line 2] in $::env(PICTURE_DEF)"
    exit 1
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M2] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr spares
}

# Trace each changed net's wiring on its own layer, widened to be seen, from the
# segments of its routing statements in the DEF
set text [read [open $::env(PICTURE_DEF)]]
set nets_text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set widen [expr {round(0.3 * $dbu)}]
set nets 0
foreach name [split [string trim [read [open $::env(MARK_NETS)]]] "\n"] {
  set start [string first "\n- $name " $nets_text]
  if {$start < 0} {
    set start [string first "\n    - $name " $nets_text]
  }
  if {$start < 0} {
    puts "metal_picture: FAIL changed net $name is not in $::env(PICTURE_DEF)"
    exit 1
  }
  set entry [string range $nets_text $start [string first ";\n" $nets_text $start]]
  set pieces 0
  foreach statement [lrange [regexp -all -inline {(?:ROUTED|NEW) [^\n]*} $entry] 0 end] {
    set layer [$tech findLayer [lindex $statement 1]]
    set points [regexp -all -inline {\( (?:\*|-?\d+) (?:\*|-?\d+)(?: -?\d+)? \)} $statement]
    set x ""
    set y ""
    set previous ""
    foreach point $points {
      set px [lindex $point 1]
      set py [lindex $point 2]
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {$previous ne "" && $layer ne "NULL"} {
        lassign $previous x0 y0
        odb::dbObstruction_create $block $layer [expr {min($x0, $x) - $widen}] [expr {min($y0, $y) - $widen}] \
          [expr {max($x0, $x) + $widen}] [expr {max($y0, $y) + $widen}]
        incr pieces
      }
      set previous [list $x $y]
    }
  }
  if {$pieces == 0} {
    puts "metal_picture: FAIL changed net $name has no wire segment in $::env(PICTURE_DEF)"
    exit 1
  }
  incr nets
}

# Save the whole die and the area of the fix, without wiring, fill and upper layers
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
  -display_option {{Misc/Instances/Names} false} $out/metal_fix.png
save_image -width 900 -area $::env(MARK_AREA) {*}$hidden -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Instances/Names} false} $out/metal_fix_area.png
puts "metal_picture: $spares used spares and $nets changed nets marked in $out/metal_fix.png and $out/metal_fix_area.png"
