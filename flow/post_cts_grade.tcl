# Repair behind the clock tree, speed grade

# Delay the whole tree by one buffer below the clk port
# The grade's tree comes out about 15 ps faster than release 1.1's at SS, and the
# chip balances its clock against the block's mean register arrival, which must stay
# within 10 ps of 1.1's for the two grades to be interchangeable.
# A layout whose tree is slow enough already takes none.
set root_cell $::env(CLOCK_ROOT_DELAY_CELL)
if {$root_cell ne "none"} {
  insert_buffer -buffer_cell $root_cell -net clk -buffer_name clock_root_delay -net_name clock_root_delay
  puts "post_cts_grade: $root_cell inserted below the clk port"
} else {
  puts "post_cts_grade: no delay below the clk port"
}

source [file join [file dirname [file normalize [info script]]] post_cts.tcl]

# Repair setup again with a margin, and legalize
# The placement estimate reads up to 65 ps optimistic against sign-off on this block,
# so repair behind the tree aims past zero.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
