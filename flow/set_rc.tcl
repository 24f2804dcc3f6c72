# WIRE VALUES
# The platform's values, with two changes. Clock wires are estimated with M5's resistance, since the tree's
# upper levels run on M5 to M7, and the platform gives M8 and M9 no resistance, which the final report's
# drop analysis needs. M8 and M9 take the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
