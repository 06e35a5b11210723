export DESIGN_NAME = vsu_splitter
export DESIGN_NICKNAME = vsu_splitter
export PLATFORM = asap7

export SDC_FILE ?= $(DESIGN_DIR)/../../constraints/vsu_splitter/func_900.sdc

# floorplan
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* ASYNC_DFF* \
  DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export REMOVE_ABC_BUFFERS = 0
# timing repair keeps the port buffers, which it would otherwise remove where a
# buffer costs delay, leaving a port on logic
export SKIP_BUFFER_REMOVAL = 1
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# taps and supply
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.70
# The repairs of timing-driven global placement stay virtual. Kept, they took the port buffer
# of ptw_rsp_present, since skipping buffer removal binds only the timing repair.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/edge_buffers.tcl
export EDGE_OUTPUTS = seq_ready ptw_req_* rf_st_ready rf_ix_ready
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use_check.tcl
