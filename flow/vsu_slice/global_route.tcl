source $::env(DESIGN_DIR)/../common/dont_use.tcl

# Capacity held back from the router on each layer. At the stock 0.25 on every layer the vertical
# layers crowded most (M3 and M5), while M4 and M5 stayed the least used, so the upper layers
# give back most. M2 keeps its share for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_routing_layers -signal M2-M5 -clock M4-M5
