# Upper metal resistance

# Give M8 and M9 the extraction rules' values, since the platform leaves them at zero
# and the supply drop analysis stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
