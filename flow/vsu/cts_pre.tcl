source $::env(DESIGN_DIR)/../common/dont_use.tcl
source $::env(DESIGN_DIR)/../common/macro_tracks.tcl

# the router's own settings for the route stages, from the tool layer
source $::env(VSU_ROUTE_SETTINGS)

# clock wires on M5
set_wire_rc -clock -layer M5

# The partitions' clock pins stay on the clock nets. The tree builder takes each as a sink whose
# registers lie behind it by the insertion that the partition's view gives, and reaches the pin
# early by that much (balance.tcl checks it once the tree is built).
source $::env(DESIGN_DIR)/../common/clock_gate_split.tcl
