# Final report preparation

# Give M8 and M9 the resistance of the extraction rules
# The platform gives them none, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
