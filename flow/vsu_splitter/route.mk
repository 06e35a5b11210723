include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/route_options.mk

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/cts_pre.tcl
export GATE_SINKS = 40
export TREE_LATENCY = clk 280
export TREE_DELAY_CELL = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_post.tcl
# the register-file inputs' hold grew by up to 11 ps from global-route wires to extraction
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# Global route keeps the kit's 0.25 of capacity held back on M2 to M6, which leaves no overflow
# in this level, so it needs no script of its own.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/dont_use_check.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../common/route_again.tcl
