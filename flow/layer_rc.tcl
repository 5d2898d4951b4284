# Upper metal resistance

# Give M8 and M9 the extraction rules' values, since the platform leaves them at zero
# and the supply drop analysis stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# Time the final report on sign-off's extraction when CORRELATED_RC=1. The stock
# report extracts and writes its SPEF itself, so those two steps are handed to
# OpenRCX here, and the report reads the SPEF that OpenRCX wrote.
if {[info exists ::env(CORRELATED_RC)] && $::env(CORRELATED_RC) eq "1"} {
  source [file join [file dirname [file normalize [info script]]] correlated_rc.tcl]
  rename extract_parasitics router_extract_parasitics
  proc extract_parasitics {args} {
    puts "correlated_rc: extraction left to OpenRCX"
  }
  rename write_spef router_write_spef
  proc write_spef {spef} {
    extract_correlated $spef
  }
}
