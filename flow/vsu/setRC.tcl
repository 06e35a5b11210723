source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no values, which stops the grid's drop analysis
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47030E-01
