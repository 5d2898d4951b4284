# Functional mode

# Create the core clock, 850 MHz
set core_period 1176.5
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Propagate the built tree, since layout reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable low, because functional mode never shifts. It reaches only the scan muxes,
# the clock gates' test pins and the SRAM enables.
set_case_analysis 0 [get_ports scan_en]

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

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request ports, west edge
set request_inputs [get_ports {req*_valid req*_data*}]
set_input_delay {*}$outside -max 530 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set request_ready [get_ports req*_ready]
set_output_delay {*}$outside -max 590 $request_ready
set_output_delay {*}$outside -min 0 $request_ready

# Grant ports, east edge
set grant_outputs [get_ports {gnt*_valid gnt*_data*}]
set_output_delay {*}$outside -max 590 $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs

# Reset
set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 530 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
