export DESIGN_NAME = vsu
export DESIGN_NICKNAME = vsu
export PLATFORM = asap7

export SDC_FILE ?= $(DESIGN_DIR)/../../constraints/vsu/func_900.sdc

# partitions, from their own builds
export VSU_VIEWS ?= $(WORK_HOME)/../views
export VSU_SLICE_LEF ?= $(VSU_VIEWS)/vsu_slice.lef
export VSU_SPLITTER_LEF ?= $(VSU_VIEWS)/vsu_splitter.lef
export VSU_SLICE_SLOW_LIB ?= $(VSU_VIEWS)/vsu_slice_slow.lib
export VSU_SLICE_FAST_LIB ?= $(VSU_VIEWS)/vsu_slice_fast.lib
export VSU_SPLITTER_SLOW_LIB ?= $(VSU_VIEWS)/vsu_splitter_slow.lib
export VSU_SPLITTER_FAST_LIB ?= $(VSU_VIEWS)/vsu_splitter_fast.lib

export ASAP7_USE_VT = LVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* ASYNC_DFF* \
  DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export ADDITIONAL_LEFS = $(VSU_SLICE_LEF) $(VSU_SPLITTER_LEF)
export ADDITIONAL_LIBS = $(VSU_SLICE_SLOW_LIB) $(VSU_SPLITTER_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VSU_SLICE_SLOW_LIB) $(VSU_SPLITTER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VSU_SLICE_FAST_LIB) $(VSU_SPLITTER_FAST_LIB)
override export SET_RC_TCL = $(DESIGN_DIR)/setRC.tcl

# floorplan
export VSU_MARGIN = 5
export VSU_CHANNEL = 10
export VSU_EAST = 16
export VSU_HALO = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid. The top's drop analysis loads each partition at the node of its pin straps nearest
# its centre, so a pair of M8 straps 1 um apart straddles the partitions' centre line. M8 and M9
# are near their 2 um width limit for the grade's power, so the grade adds pairs: at 10 um apart,
# twice release 1.2's, each slice's pin straps reach the top through twice the via stacks. The
# grid builder draws the pairs at the die's north and south edges at half width, 0.52 um apart,
# which needs that half to stay under the 1 um above which M8 wants 1 um of spacing, so M8 is
# 1.98 um wide.
export VSU_M8_PITCH = 10
export VSU_M8_WIDTH = 1.98
export VSU_M8_SPACING = 1.0
export VSU_M8_OFFSET = 13.04
export VSU_M9_WIDTH = 2.0
export VSU_M9_GAP = 2.2
export VSU_M9_BUNDLE = 4
export VSU_VIA_ROWS = 7
export VSU_PAD = 16
export VSU_PAD_PITCH = 50
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pads.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.45
# the stations' regions hold during global placement only, so the placer
# adds no buffers then, which would join no group
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use_check.tcl

# global route
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
