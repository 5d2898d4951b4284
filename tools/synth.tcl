# Synthesis of olm_slice with gatesyn

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the restricted slow corner, SRAM view last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# Keep flops on LVT and on cells with a scan twin, since layout swaps DFFHQN for SDFH
set_dont_use {DFF*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Add 5% of late derate over the layout's, to leave it room, and price SLVT leakage
set_layout_estimate -figures [list derate 0.05 leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top olm_slice {*}$parameters {*}$::env(SYNTH_RTL)

# Keep the bank clock gates as instantiated
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
set_dont_touch $clock_gates

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/olm_slice.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
