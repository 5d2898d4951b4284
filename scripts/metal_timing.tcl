# Slack of the paths that a metal-only fix changes

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design olm_slice
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set kind $::env(TIMING_KIND)
set delay [expr {$kind eq "slack_max" ? "max" : "min"}]

# Slack at each changed endpoint
set missing 0
foreach name [split [string trim [read [open $::env(TIMING_ENDPOINTS)]]] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "metal_timing: FAIL no pin $name"
    incr missing
    continue
  }
  puts [format "metal_timing: endpoint %s %s %.1f" $name $kind [get_property $pin $kind]]
}

# Worst path through each wired spare's output, where the layout has one
foreach name [split [string trim [read [open $::env(TIMING_SPARES)]]] "\n"] {
  set pin [get_pins -quiet $name/Y]
  if {$pin eq ""} {
    continue
  }
  set path [find_timing_paths -through $pin -path_delay $delay]
  if {$path eq ""} {
    puts "metal_timing: FAIL no timed path through $name/Y"
    incr missing
    continue
  }
  puts [format "metal_timing: through %s %s %.1f to %s" $name $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
if {$missing} {
  exit 1
}
