# Parasitics as sign-off extracts them

set ::correlated_rc_dir [file dirname [file normalize [info script]]]

# Extract the routed design with OpenRCX, with the platform's via resistances, in a
# session of its own, and write the SPEF. The router's own extraction reads about 8%
# more capacitance from the same wires and rules, which leaves setup up to 47 ps
# pessimistic and hold up to 1 ps optimistic against sign-off.
proc extract_correlated {spef} {
  set work [file rootname $spef]_rcx
  file mkdir $work
  set def $work/layout.def
  write_def $def

  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set settings [list DESIGN_NAME=$::env(DESIGN_NAME) VIEWS_CORNER=rcx VIEWS_DIR=$work \
    VIEWS_LEFS=$lefs VIEWS_DEF=$def VIEWS_RC_TCL=$::env(SET_RC_TCL) VIEWS_RCX_RULES=$::env(RCX_RULES)]
  set script [file join $::correlated_rc_dir extract_views.tcl]
  set log $work/extract.log
  puts "correlated_rc: extracting $def, log $log"
  if {[catch {exec env {*}$settings {*}$::env(CORRELATED_RC_EXTRACT) $script > $log 2>@1} message]} {
    error "correlated_rc: extraction failed, see $log ($message)"
  }
  file rename -force $work/$::env(DESIGN_NAME)_rcx.spef $spef
  puts "correlated_rc: wrote $spef"
}
