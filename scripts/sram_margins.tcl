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
