# Hand-off views

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)

# Load the routed block
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
}
set ::clock_tree_built 1

# Format a length in database units as microns for LEF
proc lef_microns {value dbu} {
  return [string trimright [string trimright [format %.4f [expr {$value / double($dbu)}]] 0] .]
}

switch $step {
  abstract {
    # Write the abstract with a cover on every layer that holds a shape
    set covered $::env(VIEWS_SCRATCH)/${top}_covered.lef
    file mkdir [file dirname $covered]
    write_abstract_lef -bloat_occupied_layers $covered

    # Split the M7 cover around the reserved groups, which the top routes through
    source [file join [file dirname [info script]] floorplan.tcl]
    set dbu $::floorplan::dbu
    set die [[ord::get_db_block] getDieArea]
    set height [lef_microns [$die dy] $dbu]
    set gaps {}
    set x [$die xMin]
    foreach group [::floorplan::m7_groups] {
      set x0 [expr {round([lindex $group 0] * $dbu)}]
      set x1 [expr {round([lindex $group 1] * $dbu)}]
      if {$x0 > $x} {
        lappend gaps [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend gaps [list $x [$die xMax]]
    }
    set rects {}
    foreach gap $gaps {
      set x0 [lef_microns [expr {[lindex $gap 0] - [$die xMin]}] $dbu]
      set x1 [lef_microns [expr {[lindex $gap 1] - [$die xMin]}] $dbu]
      lappend rects "     RECT  $x0 0 $x1 $height ;"
    }

    # Replace the one full M7 rectangle of the obstructions, and stop on anything else
    set source [open $covered]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set kept {}
    set section ""
    set layer ""
    set replaced 0
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        OBS { set section obs }
        PIN { set section pin }
        LAYER { set layer [lindex $words 1] }
        END { set layer "" }
      }
      if {$section eq "obs" && $layer eq "M7" && [lindex $words 0] eq "RECT"} {
        if {[llength $words] != 6 || [lrange $words 1 2] ne {0 0} || $replaced} {
          error "write_views: M7 obstruction '$line' is not one cover of the block"
        }
        lappend kept {*}$rects
        set replaced 1
        continue
      }
      lappend kept $line
    }
    if {!$replaced} {
      error "write_views: the abstract has no M7 obstruction to split"
    }
    set lef [open $out/$top.lef w]
    puts $lef [join $kept \n]
    close $lef
    puts "write_views: $out/$top.lef, M7 covered in [llength $rects] pieces between [llength [::floorplan::m7_groups]] groups"

    # Write the timing netlist without fill, decap and tap cells, and the LVS netlist with them and the supplies
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/${top}_timing.v
    write_verilog -include_pwr_gnd $out/${top}_lvs.v
    puts "write_views: $out/${top}_timing.v without [llength $physical] physical masters, $out/${top}_lvs.v with them"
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
    puts "write_views: $out/${top}_$corner.lib from [llength $::env(VIEWS_LIBS)] libraries of corner $corner and $::env(SPEF_FILE)"
  }

  default {
    error "write_views: unknown step $step"
  }
}
