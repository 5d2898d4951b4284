# Scan shift mode

# Create the scan clock, 100 MHz on the core clock pin
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the built tree, since layout reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable high, because this mode only shifts the chains. OpenSTA passes no clock
# through a clock gate whose test pin is held high, so only sign-off times the bank registers here.
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAM, whose Liberty is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Count tester budgets, 30% of the scan period, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_budget [expr {0.30 * $scan_period}]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $tester_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Request, grant and reset ports
set other_inputs [get_ports {req*_valid req*_data* rst_n}]
set_input_delay {*}$outside -max $tester_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {req*_ready gnt*_valid gnt*_data*}]
set_output_delay {*}$outside -max $tester_budget $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
