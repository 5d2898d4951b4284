# SRAM path margins at SS

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MARGIN_NETLIST)
link_design olm_slice
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
puts "sram_margins: [llength $srams] SRAMs"
if {[llength $srams] != 8} {
  puts "sram_margins: FAIL expected 8 SRAMs"
  exit 1
}
set inputs {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
}

# Worst path launched at an SRAM, and worst path captured at one
puts "sram_margins: launched at an SRAM"
report_checks -path_delay max -from $srams -format full_clock_expanded -fields {slew cap} -digits 1
puts "sram_margins: captured at an SRAM"
report_checks -path_delay max -to $inputs -format full_clock_expanded -fields {slew cap} -digits 1

# Margins: how far the SRAM's clock-to-output and setup may grow before slack 0
set launch [lindex [find_timing_paths -path_delay max -from $srams] 0]
set slack [get_property $launch slack]
set read_pin [get_property [lindex [get_property $launch points] 0] pin]
set clock_pin [get_pins -of_objects [get_cells -of_objects $read_pin] -filter "lib_pin_name == clk"]
set clock_to_output [expr {[get_property [lindex [get_property $launch points] 0] arrival] - [get_property $clock_pin arrival_max_rise]}]
puts [format "sram_margins: launch slack %.1f ps from %s, SRAM clock-to-output %.1f ps derated, may grow by %.1f ps (%.0f%%)" \
  $slack [get_full_name $read_pin] $clock_to_output $slack [expr {100.0 * $slack / $clock_to_output}]]

set capture [lindex [find_timing_paths -path_delay max -to $inputs] 0]
set slack [get_property $capture slack]
puts [format "sram_margins: capture slack %.1f ps at %s, the SRAM's setup may grow by as much" \
  $slack [get_full_name [get_property $capture endpoint]]]
