# Resistance of the top power layers

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
