# Tools, and the stages of a level that the top-level Makefile and the top's own flow share.
# A stage is redone only when the content of its inputs changes (tools/redo).
#
#   $(call synth_stage,LEVEL)     gatesyn into $(BUILD)/LEVEL/synth.v, reports in $(BUILD)/LEVEL/synth/
#   $(call place_stage,LEVEL)     outline, then laypnr in the ORFS flow through placement
#   $(call equiv_stage,LEVEL)   eqcheck of the placed netlist against the RTL
#   $(call grt_stage,LEVEL)       laypnr in the ORFS flow from placement through the clock tree and
#                                 global route, to judge a change before detailed route
#   $(call route_stage,LEVEL)     laypnr in the ORFS flow from placement through the clock tree,
#                                 global and detailed route and filler cells
#   $(call gds_stage,LEVEL)       the final database, DEF, netlist and SDC, and the GDS merge
#
# A level sets LEVEL_SDC, LEVEL_CONFIG (ORFS config.mk), LEVEL_HEIGHT and LEVEL_WIDTH (its die), and
# may set LEVEL_KEEP (modules whose hierarchy synthesis keeps), LEVEL_MACRO_LEFS,
# LEVEL_PIN_FOLLOW (the pins.txt of a partition whose pins of the same name this level's meet),
# LEVEL_BOXES with LEVEL_BOX_LIBS and LEVEL_BOX_LEFS (hardened partitions, which synthesis
# reads from their slow Liberty and LEF views instead of their RTL), and LEVEL_SYNTH_SDC (the
# constraints of synthesis alone, LEVEL_SDC by default). The route and GDS stages read
# LEVEL_ROUTE_CONFIG, an ORFS config.mk that includes LEVEL_CONFIG and adds the later stages.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
THREADS ?= 4
BUILD ?= build
RTL_DIR ?= rtl
REDO := tools/redo

export FLOW_HOME LAYPNR
export REDO_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

TOOLS_FILES := tools/tools.mk tools/redo tools/synth.tcl tools/rtl_files tools/orfs_place tools/eqcheck_level
COMMON_FLOW := $(wildcard flow/common/*.tcl)
RAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

rtl_files = $(shell tools/rtl_files $(1) $(RTL_DIR) $($(1)_BOXES))
synth_sdc = $(or $($(1)_SYNTH_SDC),$($(1)_SDC))

define synth_stage
$(if $(call rtl_files,$(1)),,$(error no $(RTL_DIR)/$(1).v))
@mkdir -p $(BUILD)/$(1)/synth
$(REDO) $(BUILD)/$(1)/synth.stamp $(call rtl_files,$(1)) $(wildcard $(RTL_DIR)/*.vh) $($(1)_SDC) $($(1)_SYNTH_SDC) \
  $($(1)_BOX_LIBS) $($(1)_BOX_LEFS) $(TOOLS_FILES) -- \
  sh -c '$(GATESYN) tools/synth.tcl -top $(1) -sdc $(call synth_sdc,$(1)) -out $(BUILD)/$(1)/synth \
    -netlist $(BUILD)/$(1)/synth.v -threads $(THREADS) -keep "$($(1)_KEEP)" -include $(RTL_DIR) \
    -box_libs "$($(1)_BOX_LIBS)" -box_lefs "$($(1)_BOX_LEFS)" -- $(call rtl_files,$(1)) \
    > $(BUILD)/$(1)/synth/synth.log 2>&1 || { grep -i error $(BUILD)/$(1)/synth/synth.log | head -20; exit 1; }'
@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/synth/results.txt
endef

define place_stage
$(REDO) $(BUILD)/$(1)/outline.stamp $(BUILD)/$(1)/synth.v flow/common/outline.tcl -- \
  env OUTLINE_NETLIST=$(BUILD)/$(1)/synth.v OUTLINE_TOP=$(1) OUTLINE_HEIGHT=$($(1)_HEIGHT) \
    OUTLINE_WIDTH=$($(1)_WIDTH) OUTLINE_FILE=$(BUILD)/$(1)/outline.mk \
    OUTLINE_MACRO_LEFS="$($(1)_MACRO_LEFS)" $(LAYPNR) -exit flow/common/outline.tcl
@cat $(BUILD)/$(1)/outline.mk
$(REDO) $(BUILD)/$(1)/place.stamp $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/outline.mk $($(1)_SDC) \
  $(wildcard $(dir $($(1)_CONFIG))*) $(COMMON_FLOW) $(TOOLS_FILES) $($(1)_PIN_FOLLOW) -- \
  env PIN_FOLLOW_FILE=$(abspath $($(1)_PIN_FOLLOW)) tools/orfs_place $(1) $($(1)_CONFIG) $($(1)_SDC) \
    $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/outline.mk $(BUILD)/$(1) $(THREADS)
endef

define equiv_stage
$(REDO) $(BUILD)/$(1)/eqcheck.stamp $(BUILD)/$(1)/place.stamp $(call rtl_files,$(1)) $(wildcard $(RTL_DIR)/*.vh) \
  $(TOOLS_FILES) -- tools/eqcheck_level $(1) $(RTL_DIR) $(BUILD)/$(1) $(THREADS) $(call rtl_files,$(1))
endef

define grt_stage
$(REDO) $(BUILD)/$(1)/grt.stamp $(BUILD)/$(1)/place.stamp $($(1)_SDC) $(wildcard $(dir $($(1)_CONFIG))*) \
  $(COMMON_FLOW) $(TOOLS_FILES) tools/orfs_route tools/route_options.mk -- \
  tools/orfs_route grt $(1) $($(1)_ROUTE_CONFIG) $($(1)_SDC) $(BUILD)/$(1) $(THREADS)
endef

define route_stage
$(REDO) $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/place.stamp $($(1)_SDC) $(wildcard $(dir $($(1)_CONFIG))*) \
  $(COMMON_FLOW) $(TOOLS_FILES) tools/orfs_route tools/route_options.mk -- \
  tools/orfs_route route $(1) $($(1)_ROUTE_CONFIG) $($(1)_SDC) $(BUILD)/$(1) $(THREADS)
endef

define gds_stage
$(REDO) $(BUILD)/$(1)/gds.stamp $(BUILD)/$(1)/route.stamp $(TOOLS_FILES) tools/orfs_route -- \
  tools/orfs_route gds $(1) $($(1)_ROUTE_CONFIG) $($(1)_SDC) $(BUILD)/$(1) $(THREADS)
endef
