# Repair behind the clock tree

# Read the constraints again now that the tree is built, so that the port budgets
# count from the clock's mean arrival
set ::clock_tree_built 1
read_sdc $::env(OLM_SDC_FILE)
estimate_parasitics -placement

# Keep repair off the scan-enable tree, here and in every later stage. The constraints
# hold scan_en at a constant, so timing repair sees no slew on that tree and once
# removed its buffers, leaving one inverter to drive 24 loads at 522 ps of slew.
set block [ord::get_db_block]
set pending [list [$block findNet scan_en]]
set scan_enable_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_enable_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Stop on a short walk, which means a buffer type that the pattern above misses,
# since the enables of 7,283 scan flops need hundreds of nets
if {[llength $scan_enable_nets] < 100} {
  error "post_cts: only [llength $scan_enable_nets] nets found behind scan_en"
}
set_dont_touch [get_nets $scan_enable_nets]
puts "post_cts: [llength $scan_enable_nets] scan-enable nets kept out of repair"

repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
