# Parasitics of one corner

set top $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_DIR)/${top}_$corner.spef

# Load the final layout
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Give every cut layer the platform's via resistance in ohms, because the technology
# LEF has none and the extraction rules leave vias out
set source [open $::env(VIEWS_RC_TCL)]
set settings [read $source]
close $source
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings]
if {[llength $vias] == 0} {
  error "extract_views: no via resistance in $::env(VIEWS_RC_TCL)"
}
foreach {- name kilohms} $vias {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer == "NULL"} {
    error "extract_views: no layer $name"
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
}

# Extract the corner from the rules' first model, since the platform's rules hold only one
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $spef
puts "write_views: $spef, corner $corner, [expr {[llength $vias] / 3}] via layers from $::env(VIEWS_RC_TCL)"
