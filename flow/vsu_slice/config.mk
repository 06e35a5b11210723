export DESIGN_NAME = vsu_slice
export DESIGN_NICKNAME = vsu_slice
export PLATFORM = asap7

export SDC_FILE ?= $(DESIGN_DIR)/../../constraints/vsu_slice/func_900.sdc

# floorplan
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* ASYNC_DFF* \
  DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export REMOVE_ABC_BUFFERS = 0
# timing repair keeps the port buffers, which it would otherwise remove where a
# buffer costs delay, leaving a port on logic
export SKIP_BUFFER_REMOVAL = 1
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# macros, taps and supply
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_trim.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M3
# Release 1.1's wider slot tags bring the synthesized utilization to about
# 50% on the kept outline. At a density of 0.62 the logic west of the data
# macros left vertical overflow and one short at their pin face, so the
# placer spreads it further.
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/../common/dont_use_check.tcl
