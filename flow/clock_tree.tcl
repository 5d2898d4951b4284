# Clock tree

# Build the tree from LVT buffers, rooted in a BUFx16f below the clk pin
set_cts_config \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Fill each leaf with up to 32 sinks within 30 um
set_cts_config -sink_clustering_size 32 -sink_clustering_max_diameter 30

# Route the trunk on M5 and M6
# M7 is left to the crossbar nets, which already lose a third of its tracks to the
# reserved groups, and M4 to the SRAM pins in the channels.
set_routing_layers -clock M5-M6

# Estimate clock wires on the trunk's layers
set_wire_rc -clock -layers {M5 M6}

# Space the upper half of the tree at twice the layer spacing
set_cts_config -apply_ndr half

# Space the bank gate outputs the same way
# Most gates sit just below the half that the tree builder rules, so their output
# nets are given the rule here, before the tree is built.
create_ndr -name clock_double_spacing -spacing *2 -width *1
set gate_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    assign_ndr -ndr clock_double_spacing -net [[[$inst findITerm GCLK] getNet] getName]
    incr gate_outputs
  }
}
puts "clock_tree: double spacing on $gate_outputs gate outputs"
