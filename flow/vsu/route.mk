include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/route_options.mk
include $(dir $(lastword $(MAKEFILE_LIST)))vsu_route_options.mk

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
# With gates split to 40 registers, drain station 2's groups clocked up to 29 ps after slice 2's
# mean once routed, 20 ps over the top's share of the dr_ hold budget. Split to 20, every drain
# group clocked within 15 ps of the top's mean on the same placement (runs/RECORD.rst).
export GATE_SINKS = 20
# a BUFx4 moved a partition by about 25 ps, more than the tolerance
export BALANCE_TOLERANCE = 10
export BALANCE_DELAY_CELL = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
# Detailed route took up to 5 ps of hold at FF from the repaired value, and sign-off read 2 ps
# less than the flow in release 1.1, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_post.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../common/route_again.tcl

# the final report's drop analysis needs the values of M8 and M9 that setRC.tcl gives
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/setRC.tcl

# GDS, with the partitions' own; their SRAMs are empty cells in it
export VSU_PARTITION_GDS ?=
export ADDITIONAL_GDS = $(VSU_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
