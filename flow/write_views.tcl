# Hand-off views

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)

# Load the routed block
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

switch $step {
  abstract {
    # Write the abstract and the netlist without fill, decap and tap cells
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$top.v
    puts "write_views: $out/$top.lef, $out/$top.v ([llength $physical] physical cells left out)"
  }

  constraints {
    # Write the mode's constraints with the port budgets resolved against this tree
    read_sdc $::env(VIEWS_SDC)
    write_sdc $out/${top}_$::env(VIEWS_MODE).sdc
    puts "write_views: $out/${top}_$::env(VIEWS_MODE).sdc"
  }

  timing {
    # Drop the input drive, which write_timing_model would count into every arc from a port
    set source [open $::env(VIEWS_SDC)]
    set text [read $source]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set undriven $::env(VIEWS_SCRATCH)/${top}_undriven.sdc
    file mkdir [file dirname $undriven]
    set copy [open $undriven w]
    puts $copy [join $kept \n]
    close $copy
    read_sdc $undriven

    # Write the model of the one corner that this session holds
    set corner $::env(VIEWS_CORNER)
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    puts "write_views: $out/${top}_$corner.lib from [llength $::env(VIEWS_LIBS)] libraries of corner $corner"
  }

  default {
    error "write_views: unknown step $step"
  }
}
