# View read-back

set step $::env(READBACK_STEP)
set top $::env(DESIGN_NAME)

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# Stop on a view that is missing or empty, before any reader sees it
proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

# Run a reader and turn its error into a failure
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: $message"
  }
}

# Load the block's netlist on the restricted kit and the SRAM views
proc load_netlist {netlist libs} {
  global top
  foreach lef [concat $::env(READBACK_TECH_LEF) $::env(READBACK_CELL_LEFS)] {
    read_lef [need $lef]
  }
  foreach lib $libs {
    read_liberty [need $lib]
  }
  puts "readback: reading [file tail $netlist]"
  attempt "read_verilog $netlist" { read_verilog [need $netlist] }
  attempt "link_design $top" { link_design $top }
}

switch $step {
  abstract {
    # Place the block alone, as a macro, in an empty die of its own size
    set lef [need $::env(READBACK_LEF)]
    set lib [need $::env(READBACK_LIB)]
    read_lef [need $::env(READBACK_TECH_LEF)]
    puts "readback: reading [file tail $lef] and [file tail $lib]"
    attempt "read_lef $lef" { read_lef $lef }
    attempt "read_liberty $lib" { read_liberty $lib }
    set master [[ord::get_db] findMaster $top]
    if {$master == "NULL"} {
      fail "$lef holds no macro $top"
    }

    # Sort the LEF pins into supplies and signals, and group bus bits
    set supplies {}
    set signals {}
    set buses [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      lappend signals $name
      set base $name
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      set direction [string tolower [$mterm getIoType]]
      if {![dict exists $buses $base]} {
        dict set buses $base [list $direction $bit $bit]
      } elseif {$bit ne ""} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      }
    }

    # Compare the signal pins with the Liberty cell's
    set cell [get_lib_cells -quiet */$top]
    if {[llength $cell] != 1} {
      fail "$lib has [llength $cell] cells named $top"
    }
    set library_pins [lmap port [get_lib_pins -of_objects $cell] { get_full_name $port }]
    set missing {}
    foreach name $signals {
      if {$name ni $library_pins} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $library_pins {
      if {$name ni $signals} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra]} {
      fail "LEF and Liberty pins differ: [llength $missing] only in the LEF ([lrange $missing 0 4]), [llength $extra] only in the Liberty ([lrange $extra 0 4])"
    }

    # Write a one-instance top that connects every pin to a port of its own
    set ports {}
    set declarations {}
    set connections {}
    dict for {base info} $buses {
      lassign $info direction low high
      set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
      lappend ports $base
      lappend declarations "  $direction $range$base;"
      lappend connections ".$base\($base\)"
    }
    set wrapper $::env(READBACK_SCRATCH)/${top}_die.v
    file mkdir [file dirname $wrapper]
    set stream [open $wrapper w]
    puts $stream "module ${top}_die ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $top u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    attempt "read_verilog $wrapper" { read_verilog $wrapper }
    attempt "link_design ${top}_die" { link_design ${top}_die }

    # Give the die the block's outline and fix the block at its origin
    set block [ord::get_db_block]
    $block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
    set inst [$block findInst u_block]
    $inst setOrient R0
    $inst setLocation 0 0
    $inst setPlacementStatus FIRM
    set linked [get_property [get_cells u_block] ref_name]
    set die [$block getDieArea]
    puts [format "readback: %s and %s linked as %s in a %.3f x %.3f um die, %d instance, %d pins (%d signal, %d supply), %d Liberty pins" \
      [file tail $lef] [file tail $lib] $linked [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$die dy] / double([$block getDbUnitsPerMicron])}] [llength [$block getInsts]] \
      [llength [$master getMTerms]] [llength $signals] [llength $supplies] [llength $library_pins]]
  }

  netlist {
    # Link the netlist and count its cells, physical cells, scan flops and scan ports
    set netlist $::env(READBACK_NETLIST)
    load_netlist $netlist $::env(READBACK_LIBS)
    set block [ord::get_db_block]
    set physical 0
    set scan_flops 0
    set masters [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      dict set masters [$master getName] $master
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
      } elseif {[string match SDF* [$master getName]]} {
        incr scan_flops
      }
    }

    # Only fill, decap and tap cells may lack a Liberty cell
    dict for {name master} $masters {
      if {[llength [get_lib_cells -quiet */$name]] == 0 && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        fail "[file tail $netlist] uses $name, which has no Liberty cell"
      }
    }
    set scan_ports [llength [concat [get_ports -quiet scan_in*] [get_ports -quiet scan_out*]]]
    puts "readback: [file tail $netlist] linked, [llength [$block getInsts]] instances, $physical fill, decap and tap cells, $scan_flops scan flops, $scan_ports scan ports, [llength [get_ports *]] ports"
    if {$scan_flops == 0 || $scan_ports != 16} {
      fail "[file tail $netlist] has $scan_flops scan flops and $scan_ports scan ports, 16 expected"
    }
    if {$::env(READBACK_PHYSICAL) eq "with" && $physical == 0} {
      fail "[file tail $netlist] holds no fill, decap or tap cell"
    }
    if {$::env(READBACK_PHYSICAL) eq "without" && $physical > 0} {
      fail "[file tail $netlist] holds $physical fill, decap and tap cells"
    }
  }

  parasitics {
    # Annotate the corner's parasitics. A driver without them fails only where its net has a
    # load, because an unconnected cell output or an unread input has no wire to annotate.
    set netlist $::env(READBACK_NETLIST)
    set spef [need $::env(READBACK_SPEF)]
    load_netlist $netlist $::env(READBACK_LIBS)
    attempt "read_spef $spef" { read_spef $spef }
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> unannotated listed partial]} {
      fail "report_parasitic_annotation gave no counts: $report"
    }
    set drivers [regexp -all -inline {\S+} $listed]
    if {[llength $drivers] != $unannotated} {
      fail "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $drivers]"
    }

    # Count the loads of each unannotated driver
    set loaded {}
    set open_outputs 0
    set unread_inputs 0
    foreach name $drivers {
      set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      if {[llength $object] != 1} {
        fail "no single pin or port named $name"
      }
      # An output pin with no net reads back as the net NULL
      set net [get_nets -quiet -of_objects $object]
      if {[llength $net] == 0 || $net eq "NULL"} {
        incr open_outputs
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads > 0} {
        lappend loaded $name
      } elseif {[string first / $name] < 0} {
        incr unread_inputs
      } else {
        incr open_outputs
      }
    }
    puts "readback: [file tail $spef] on [file tail $netlist], $unannotated unannotated drivers ($open_outputs cell outputs and $unread_inputs inputs without a load), [llength $loaded] with a load, $partial partially annotated"
    if {[llength $loaded] > 0 || $partial > 0} {
      fail "[file tail $spef] leaves [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and $partial partially annotated"
    }
  }

  constraints {
    # Read the mode's constraints on the netlist
    set netlist $::env(READBACK_NETLIST)
    set sdc [need $::env(READBACK_SDC)]
    load_netlist $netlist $::env(READBACK_LIBS)
    attempt "read_sdc $sdc" { read_sdc $sdc }
    puts "readback: [file tail $sdc] read on [file tail $netlist], [llength [all_clocks]] clocks ([join [lmap clock [all_clocks] { get_full_name $clock }] {, }]), [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
    if {[llength [all_clocks]] == 0} {
      fail "[file tail $sdc] defines no clock"
    }
  }

  default {
    fail "unknown step $step"
  }
}
