# Metal-only fix from spare cells on the routed database

source $::env(METAL_GATES_TCL)
read_db $::env(METAL_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "metal_fix: $::env(METAL_INPUT), [llength $metal_gates] gates, [llength $metal_moves] moved pins"

# Note every cell's master, place and orientation
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set cells_before [cell_table $block]

# A spare is unused while every signal input sits on its group's tie nets and its output is open
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Collect the spares of each kind
set prefixes {INV inv BUF buf NAND2 nand NOR2 nor AND2 and OR2 or XOR2 xor AOI22 aoi OAI22 oai}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_([a-z]+)[0-9]$} [$inst getName] -> prefix]} {
    lappend spares($prefix) $inst
  }
}

# Centre of a placed cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Driver cell of a net of the base layout
proc driver_of {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_fix: no net $net_name in the layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal_fix: net $net_name has no driving cell"
}

# Choose each gate's spare: the nearest unused one of its kind to the cells of the
# base layout that it joins, or to the spares of its input gates where it joins none
set used {}
foreach gate $metal_gates {
  lassign $gate name kind master_name output inputs
  set points {}
  set gate_points {}
  foreach input $inputs {
    set net_name [lindex $input 1]
    if {[info exists chosen_by_net($net_name)]} {
      lappend gate_points [centre $chosen_by_net($net_name)]
    } else {
      lappend points [centre [driver_of $block $net_name]]
    }
  }
  foreach move $metal_moves {
    lassign $move instance pin net_name
    if {$net_name eq $output} {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        error "metal_fix: no cell $instance"
      }
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    set points $gate_points
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach inst $spares([dict get $prefixes $kind]) {
    if {[[$inst getMaster] getName] ne $master_name || [lsearch -exact $used $inst] >= 0 || ![spare_unused $inst]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "metal_fix: no unused $kind spare left for $name"
  }
  set spare [lindex $best 1]
  lappend used $spare
  set chosen($name) $spare
  set chosen_by_net($output) $spare
  puts [format "metal_fix: %-14s %-5s %-16s %5.1f um from %7.2f %7.2f" $name $kind [$spare getName] \
    [expr {[lindex $best 0] / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Nets whose pins change: the tapped nets, the new nets and the used groups' tie nets
set changed {}
foreach net_name $metal_tapped {
  dict set changed $net_name 1
}

# Free the used spares and their tie nets, then wire each gate in
foreach gate $metal_gates {
  lassign $gate name kind master_name output inputs
  set spare $chosen($name)
  $spare setDoNotTouch false
  if {[$block findNet $output] ne "NULL"} {
    error "metal_fix: net $output already exists"
  }
  set output_net [odb::dbNet_create $block $output]
  dict set changed $output 1
  foreach input $inputs {
    lassign $input pin net_name
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch false
    dict set changed [$tie getName] 1
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
  }
  [$spare findITerm Y] connect $output_net
}
foreach move $metal_moves {
  lassign $move instance pin net_name
  set iterm [[$block findInst $instance] findITerm $pin]
  dict set changed [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# Take the wiring off every changed net, so that only these are routed again
set unrouted 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "metal_fix: [dict size $changed] nets change their pins, $unrouted had wiring"

# Check that no cell was added, removed, moved, turned or resized
set cells_after [cell_table $block]
set differ 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne [dict get $cells_before $name]} {
    incr differ
  }
}
if {$differ || [dict size $cells_after] != [dict size $cells_before]} {
  error "metal_fix: FAIL $differ of [dict size $cells_before] cells differ, [dict size $cells_after] cells now"
}
puts "metal_fix: all [dict size $cells_before] cells in place with their masters"

# Write the used spares, the changed nets and the patched layout
set list [open $::env(METAL_USED) w]
puts $list "# gate kind spare master x_um y_um pins"
foreach gate $metal_gates {
  lassign $gate name kind master_name output inputs
  set spare $chosen($name)
  lassign [centre $spare] x y
  set pins [lmap iterm [$spare getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    format "%s=%s" [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }]
  puts $list [format "%s %s %s %s %.3f %.3f %s" $name $kind [$spare getName] $master_name \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join $pins " "]]
}
close $list
set list [open $::env(METAL_NETS) w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list
write_db $::env(METAL_OUTPUT)
write_def $::env(METAL_DEF)
puts "metal_fix: wrote $::env(METAL_OUTPUT), $::env(METAL_DEF), $::env(METAL_USED) and $::env(METAL_NETS)"
