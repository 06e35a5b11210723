include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/route_options.mk

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/cts_pre.tcl
export GATE_SINKS = 40
export TREE_LATENCY = clk 280
export TREE_DELAY_CELL = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_post.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/dont_use_check.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../common/route_again.tcl
