# The platform gives M8 and M9 no resistance, which stops the grid checks and drop analysis.
# These are the extraction rules' values. Their capacitance is M7's, since no signal routes there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-01
