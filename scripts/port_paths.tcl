# Port paths of a layout

# Reads a final layout at one corner as the Liberty views are written (the functional
# constraints without the input drive, 20 ps on every input, 5 fF on every output) and
# writes, for each port and edge, the register at the other end of its worst path, the
# clock arrival at that register and the delay between the port and the register.
set corner $::env(PATHS_CORNER)
set table $::env(PATHS_TABLE)
puts "port_paths: corner $corner, $::env(FINAL_DEF)"

# Read the layout, the corner's Liberty and the parasitics
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(FINAL_SPEF)]} {
  puts "port_paths: FAIL no parasitics in $::env(FINAL_SPEF)"
  exit 1
}
read_spef $::env(FINAL_SPEF)

# Read the constraints without the input drive, as the views do
set ::clock_tree_built 1
set source [open $::env(PATHS_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set undriven [file rootname $table]_undriven.sdc
set copy [open $undriven w]
puts $copy [join $kept \n]
close $copy
read_sdc $undriven
set_input_transition 20 [all_inputs]

# Clock arrival at the clock pin of a register
proc clock_arrival {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# Worst path of each port and edge: to the port for outputs, from it for inputs
set out [open $table w]
puts $out "port direction edge register clock_ps path_ps"
set lines 0
set missing {}
set names {}
foreach object [get_ports *] {
  lappend names [get_full_name $object]
}
foreach port [lsort -dictionary $names] {
  set direction [get_property [get_ports $port] direction]
  if {$port eq "clk"} {
    continue
  }
  foreach edge {rise fall} {
    if {$direction eq "output"} {
      set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    } else {
      set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
    }
    if {$path eq ""} {
      lappend missing $port
      continue
    }
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set delay [expr {[get_property $last arrival] - [get_property $first arrival]}]
    if {$direction eq "output"} {
      set register [get_cells -of_objects [get_property $first pin]]
      set clock [get_property $first arrival]
    } else {
      set register [get_cells -of_objects [get_property $path endpoint]]
      set clock [clock_arrival $register]
    }
    if {![string is double -strict $clock]} {
      puts "port_paths: FAIL no clock arrival at [get_full_name $register]"
      exit 1
    }
    puts $out [format "%s %s %s %s %.2f %.2f" $port $direction $edge [get_full_name $register] $clock $delay]
    incr lines
  }
}
close $out
if {$lines == 0} {
  puts "port_paths: FAIL no port path found"
  exit 1
}
puts "port_paths: $lines port paths in $table"
set untimed [lsort -unique -dictionary $missing]
puts "port_paths: [llength $untimed] ports without a timed path: [join $untimed { }]"
