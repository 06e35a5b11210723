# The top level vsu, on the partitions' placed views. Included by the Makefile after
# tools/tools.mk and the partitions' settings.

vsu_SDC ?= constraints/vsu/func_900.sdc
# synthesis sees no wire between the partitions, so its own constraints hold the arbiter to the
# share of the head and grant loop that the wires leave it
vsu_SYNTH_SDC ?= constraints/vsu/synth_900.sdc
vsu_CONFIG := flow/vsu/config.mk
VSU_PARTITIONS := vsu_slice vsu_splitter
VSU_CORNERS := slow typical fast
VSU_VIEWS := $(BUILD)/vsu/views
VSU_WORK := $(abspath $(BUILD)/vsu/orfs)
VSU_RESULTS := $(VSU_WORK)/results/asap7/vsu/base
VSU_VIEW_FLOW := flow/vsu/views.tcl flow/vsu/abstract.tcl
VSU_ROUTE_FLOW := $(addprefix flow/vsu/,route.mk cts_pre.tcl cts_post.tcl balance.tcl insertion.tcl global_route_pre.tcl global_route_post.tcl \
  tree_report.tcl stage_report.tcl)
VSU_ECO_FLOW := flow/vsu/hold_eco.tcl
VSU_FLOW := $(filter-out $(VSU_VIEW_FLOW) $(VSU_ROUTE_FLOW) $(VSU_ECO_FLOW),$(wildcard flow/vsu/*.tcl)) flow/vsu/config.mk \
  $(COMMON_FLOW)

# synthesis takes the partitions as black boxes, from their slow views
vsu_BOXES := $(VSU_PARTITIONS)
vsu_BOX_LIBS := $(foreach level,$(VSU_PARTITIONS),$(VSU_VIEWS)/$(level)_slow.lib)
vsu_BOX_LEFS := $(foreach level,$(VSU_PARTITIONS),$(VSU_VIEWS)/$(level).lef)

# every flavour, since the partitions mix them
vsu_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
VSU_LIBS_slow := $(call vsu_libs,SS)
VSU_LIBS_typical := $(call vsu_libs,TT)
VSU_LIBS_fast := $(call vsu_libs,FF)
VSU_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
VSU_TOP_LIBS := $(VSU_LIBS_slow) $(vsu_BOX_LIBS)

.PHONY: synth-vsu place-vsu timing-vsu route-check-vsu picture-vsu bus-plan views-vsu \
  $(foreach level,$(VSU_PARTITIONS),views-$(level))

# A partition's views come from its routed database once it has one, else from its placement
# (LEVEL_VIEW_DB names another copy). A routed partition hands over its LEF, netlist and each
# corner's SPEF from one session, and then each corner's Liberty from a session of its own, or
# the fast view takes the slow clock-to-output.
# LEVEL_VIEW_STAGE = grt takes them from the partition's global route, with its tree and the wires
# that the global route estimates, to time a first top before the partitions are routed.
vsu_grt_db = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/5_1_grt.odb
vsu_view_db = $(strip $(or $($(1)_VIEW_DB),$(if $(filter grt,$($(1)_VIEW_STAGE)),$(call vsu_grt_db,$(1))),\
  $(wildcard $(BUILD)/$(1)/final.odb),$(BUILD)/$(1)/placed.odb))
vsu_view_parasitics = $(strip $(if $(filter %/final.odb,$(call vsu_view_db,$(1))),extracted,\
  $(if $(filter %/5_1_grt.odb,$(call vsu_view_db,$(1))),global_routing,none)))
vsu_spef = $(if $(filter-out none,$(call vsu_view_parasitics,$(1))),$(VSU_VIEWS)/$(1)_$(2).spef)

define vsu_abstract
$(REDO) $(VSU_VIEWS)/$(1).stamp $(call vsu_view_db,$(1)) flow/vsu/abstract.tcl -- \
  sh -c 'rm -f $(VSU_VIEWS)/$(1).v $(VSU_VIEWS)/$(1)_*.spef && \
    env VIEW_DB=$(call vsu_view_db,$(1)) VIEW_TOP=$(1) VIEW_PARASITICS=$(call vsu_view_parasitics,$(1)) \
    VIEW_LIBS="$(VSU_LIBS_slow) $(VSU_MACRO_LIBS)" \
    VIEW_CORNERS="$(VSU_CORNERS)" VIEW_OUT=$(VSU_VIEWS) \
    $(LAYPNR) -threads $(THREADS) -exit flow/vsu/abstract.tcl > $(VSU_VIEWS)/$(1).log 2>&1 \
    || { tail -20 $(VSU_VIEWS)/$(1).log; exit 1; }'
endef

define vsu_view
$(REDO) $(VSU_VIEWS)/$(1)_$(2).stamp $(call vsu_view_db,$(1)) $(call vsu_spef,$(1),$(2)) $($(1)_SDC) \
  flow/vsu/views.tcl -- \
  sh -c 'env VIEW_DB=$(call vsu_view_db,$(1)) VIEW_SPEF=$(call vsu_spef,$(1),$(2)) VIEW_SDC=$($(1)_SDC) \
    VIEW_TOP=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(VSU_LIBS_$(2)) $(VSU_MACRO_LIBS)" VIEW_OUT=$(VSU_VIEWS) \
    $(LAYPNR) -threads $(THREADS) -exit flow/vsu/views.tcl > $(VSU_VIEWS)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(VSU_VIEWS)/$(1)_$(2).log; exit 1; }'
@grep -h '^views:' $(VSU_VIEWS)/$(1)_$(2).log || true
endef

$(foreach level,$(VSU_PARTITIONS),views-$(level)): views-%: place-%
	@mkdir -p $(VSU_VIEWS)
	$(call vsu_abstract,$*)
	$(call vsu_view,$*,slow)
	$(call vsu_view,$*,typical)
	$(call vsu_view,$*,fast)

views-vsu: $(foreach level,$(VSU_PARTITIONS),views-$(level))

synth-vsu: views-vsu
	$(call synth_stage,vsu)

# Through global placement and the timing repair after it. The flow is called by name, not
# through $(MAKE), since make -n runs a line that names $(MAKE), and this one starts by removing
# the top's work folder.
place-vsu: synth-vsu
	$(REDO) $(BUILD)/vsu/place.stamp $(BUILD)/vsu/synth.v $(vsu_SDC) $(VSU_FLOW) \
	  $(wildcard $(VSU_VIEWS)/*.lef $(VSU_VIEWS)/*.lib) -- \
	  sh -c 'rm -rf $(VSU_WORK) && mkdir -p $(VSU_RESULTS) && \
	    cp $(BUILD)/vsu/synth.v $(VSU_RESULTS)/1_2_yosys.v && cp $(vsu_SDC) $(VSU_RESULTS)/1_2_yosys.sdc && \
	    make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(vsu_CONFIG)) \
	      WORK_HOME=$(VSU_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	      SDC_FILE=$(abspath $(vsu_SDC)) VSU_VIEWS=$(abspath $(VSU_VIEWS)) SKIP_REPORT_METRICS=1 \
	      -o $(VSU_RESULTS)/1_2_yosys.v -o $(VSU_RESULTS)/1_2_yosys.sdc \
	      place do-3_6_place_repair_timing > $(BUILD)/vsu/place.log 2>&1 \
	    || { grep -h -B2 -A4 Error $(VSU_WORK)/logs/asap7/vsu/base/*.log | tail -30; exit 1; }'
	@grep -h '^scan: chain' $(VSU_WORK)/logs/asap7/vsu/base/3_3_place_gp.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-vsu route-check-vsu picture-vsu

timing-vsu:
	env TIMING_LIBS="$(VSU_TOP_LIBS)" TIMING_DB=$(VSU_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=$(VSU_RESULTS)/3_place.sdc TIMING_PLAN=$(VSU_RESULTS)/vsu_floorplan.txt \
	  TIMING_REPORTS=$(BUILD)/vsu/reports \
	  $(LAYPNR) -threads $(THREADS) -exit flow/vsu/timing.tcl > $(BUILD)/vsu/timing.log 2>&1 \
	  || { tail -20 $(BUILD)/vsu/timing.log; exit 1; }
	@grep '^vsu timing:' $(BUILD)/vsu/timing.log

# the same report on a first global route, whose wires lie on their layers
route-check-vsu:
	env TIMING_LIBS="$(VSU_TOP_LIBS)" TIMING_DB=$(VSU_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=$(VSU_RESULTS)/3_place.sdc TIMING_PLAN=$(VSU_RESULTS)/vsu_floorplan.txt \
	  TIMING_REPORTS=$(BUILD)/vsu/reports/route TIMING_ROUTE=$(BUILD)/vsu/reports/route/congestion.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit flow/vsu/timing.tcl > $(BUILD)/vsu/route_check.log 2>&1 \
	  || { tail -20 $(BUILD)/vsu/route_check.log; exit 1; }
	@grep -A10 'Final congestion report' $(BUILD)/vsu/route_check.log
	@grep '^vsu timing:' $(BUILD)/vsu/route_check.log

# the router draws no picture, so the picture is drawn from its DEF
picture-vsu:
	@mkdir -p $(BUILD)/vsu/pictures
	echo 'read_db $(VSU_RESULTS)/3_6_place_repair_timing.odb; write_def $(BUILD)/vsu/placed.def' \
	  > $(BUILD)/vsu/write_def.tcl
	$(LAYPNR) -exit $(BUILD)/vsu/write_def.tcl > $(BUILD)/vsu/write_def.log 2>&1
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/vsu/placed.def \
	  PICTURE_OUT=$(BUILD)/vsu/pictures/vsu.3_6_place_repair_timing.png \
	  PICTURE_LEFS="$(vsu_BOX_LEFS)" \
	  $(OPENROAD) -no_init -exit flow/vsu/picture.tcl > $(BUILD)/vsu/picture.log 2>&1

# from the routed top once it has a final DEF, with the bus slacks of its final timing, and from
# the placed top with a first global route before that
VSU_ROUTED_BUSES ?= $(BUILD)/vsu/reports/6_final/buses.txt
bus-plan:
	python3 scripts/bus_plan.py --config flow/vsu/config.mk \
	  --slice-lef $(VSU_VIEWS)/vsu_slice.lef --splitter-lef $(VSU_VIEWS)/vsu_splitter.lef \
	  --floorplan $(VSU_RESULTS)/vsu_floorplan.txt --straps $(VSU_RESULTS)/vsu_straps.txt \
	  $(if $(wildcard $(BUILD)/vsu/final.def),--routed $(BUILD)/vsu/final.def --timing $(VSU_ROUTED_BUSES), \
	    --timing $(BUILD)/vsu/reports/route/buses.txt --route $(BUILD)/vsu/route_check.log) \
	  --output doc/bus_plan.rst

# The top goes on from its placement through the clock tree and global route, and only where
# global route leaves no edge without free tracks and setup within VSU_SETUP_FLOOR ps at the slow corner,
# through detailed route and filler cells. Each stage is reported at both corners with the
# partitions' views (flow/vsu/stage_report.tcl), since they time the paths through the partitions.
# The stages are called by name, not through $(MAKE), so that make -n only prints them.
VSU_SETUP_FLOOR ?= -25
VSU_LOGS := $(VSU_WORK)/logs/asap7/vsu/base
VSU_STAGE_REPORTS := $(BUILD)/vsu/reports
VSU_PARTITION_GDS := $(foreach level,$(VSU_PARTITIONS),$(abspath $(BUILD)/$(level)/final.gds))

# laypnr's repairs also buffer the nets into and over the partitions against crosstalk, which no
# limit asks for. After the first global route of the top that took 21,699 buffers and left the
# route congested, against 726 without, so the route stages turn it off (flow/vsu/cts_pre.tcl
# sources this, and the database keeps it).
VSU_ROUTE_SETTINGS := $(abspath $(BUILD)/vsu/route_settings.tcl)

vsu_orfs = make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/vsu/route.mk) \
  WORK_HOME=$(VSU_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_SDC_FILE=$(abspath $(vsu_SDC)) \
  VSU_VIEWS=$(abspath $(VSU_VIEWS)) VSU_PARTITION_GDS="$(VSU_PARTITION_GDS)" \
  VSU_ROUTE_SETTINGS=$(VSU_ROUTE_SETTINGS) SKIP_REPORT_METRICS=1 \
  $(1) >> $(BUILD)/vsu/$(2).log 2>&1 || { grep -h -B4 -A4 -E 'Error|ERROR' $(VSU_LOGS)/*.log | tail -40; exit 1; }

vsu_report = env STAGE_DB=$(VSU_RESULTS)/$(1).odb STAGE_SDC=$(vsu_SDC) STAGE_PARASITICS=$(2) \
  STAGE_REPORTS=$(VSU_STAGE_REPORTS)/$(1) STAGE_PARTITIONS="$(VSU_PARTITIONS)" VSU_VIEWS=$(abspath $(VSU_VIEWS)) \
  DESIGN_DIR=$(abspath flow/vsu) $(LAYPNR) -threads $(THREADS) -exit flow/vsu/stage_report.tcl \
  > $(VSU_STAGE_REPORTS)/$(1).log 2>&1 || { tail -20 $(VSU_STAGE_REPORTS)/$(1).log; exit 1; }; \
  grep -h -E '^(tree|[0-9]_[a-z0-9_]+):' $(VSU_STAGE_REPORTS)/$(1).log

.PHONY: grt-vsu route-vsu eco-vsu gds-vsu vsu-grt-stages vsu-route-stages vsu-eco-stage vsu-gds-stages

# the clock tree and global route alone, to judge a change before detailed route
grt-vsu: place-vsu
	$(REDO) $(BUILD)/vsu/grt.stamp $(BUILD)/vsu/place.stamp $(vsu_SDC) $(VSU_ROUTE_FLOW) tools/route_options.mk tools/vsu_route_options.mk \
	  $(wildcard $(VSU_VIEWS)/*.lib) -- make --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vsu-grt-stages

route-vsu: place-vsu
	$(REDO) $(BUILD)/vsu/route.stamp $(BUILD)/vsu/place.stamp $(vsu_SDC) $(VSU_ROUTE_FLOW) tools/route_options.mk tools/vsu_route_options.mk \
	  $(wildcard $(VSU_VIEWS)/*.lib) -- make --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vsu-route-stages

# Hold repair on the routed top with its extracted wires (flow/vsu/hold_eco.tcl), from the router's
# 5_3_fillcell.odb, so that it can run again on the same route; the GDS stage takes its result as
# 5_route.odb. The flow's run target gives the script the flow's settings. laypnr's hold repair
# also pads the ends that meet the margin narrowly unless told -hold_missed_only (3,012 buffers
# in a first try, against 100), and moves cells for shorter wires unless told -skip_cell_moves.
VSU_ECO_REPAIR_OPTIONS := -hold_missed_only -skip_cell_moves -skip_placing_again

eco-vsu: route-vsu
	$(REDO) $(BUILD)/vsu/eco.stamp $(BUILD)/vsu/route.stamp $(VSU_ECO_FLOW) -- \
	  make --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vsu-eco-stage \
	    VSU_ECO_REPAIR_OPTIONS="$(VSU_ECO_REPAIR_OPTIONS)"

gds-vsu: eco-vsu
	$(REDO) $(BUILD)/vsu/gds.stamp $(BUILD)/vsu/eco.stamp $(VSU_PARTITION_GDS) -- \
	  make --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vsu-gds-stages

vsu-grt-stages:
	rm -f $(VSU_RESULTS)/4_* $(VSU_RESULTS)/5_* $(VSU_RESULTS)/6_* $(BUILD)/vsu/final.*
	rm -rf $(addprefix $(VSU_STAGE_REPORTS)/,4_cts 5_1_grt 5_route 6_final)
	@mkdir -p $(VSU_STAGE_REPORTS)
	: > $(BUILD)/vsu/route.log
	echo 'set_signoff_parts -noise_cures 0' > $(VSU_ROUTE_SETTINGS)
	$(call vsu_orfs,do-cts,route)
	@grep -h -E '^(balance|tree):' $(VSU_LOGS)/4_1_cts.log
	$(call vsu_report,4_cts,placement)
	$(call vsu_orfs,do-5_1_grt,route)
	$(call vsu_report,5_1_grt,global_routing)
	@grep -h -A12 'Final congestion report' $(VSU_LOGS)/5_1_grt.log | tail -3

vsu-route-stages: vsu-grt-stages
	@congestion=$(VSU_WORK)/reports/asap7/vsu/base/congestion_post_repair_limits.rpt; \
	  markers=$$(grep -c 'violation type' $$congestion 2>/dev/null || true); \
	  read -r corner setup rest < $(VSU_STAGE_REPORTS)/5_1_grt/slack.txt; \
	  excess=$$(grep -h -o -E 'exceed the adjusted capacity by [0-9]+ tracks; all have free tracks' $(VSU_LOGS)/5_1_grt.log \
	    | tail -1 | grep -o -E '[0-9]+' || true); \
	  if [ "$${markers:-0}" -gt 0 ] && [ -z "$$excess" ]; then \
	    echo "route-vsu: FAIL global route leaves $$markers congestion markers ($$congestion); no detailed route"; exit 1; fi; \
	  if [ "$${markers:-0}" -gt 0 ]; then \
	    echo "route-vsu: $$markers edges over the adjusted capacity by $$excess tracks in all, with free tracks; on to detailed route"; fi; \
	  if awk -v s="$$setup" -v f="$(VSU_SETUP_FLOOR)" 'BEGIN { exit !(s < f) }'; then \
	    echo "route-vsu: FAIL setup $$setup ps at global route, below $(VSU_SETUP_FLOOR) ps; no detailed route"; exit 1; fi
	$(call vsu_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	@left=$$(grep -c 'violation type' $(VSU_WORK)/reports/asap7/vsu/base/5_route_drc.rpt || true); \
	  if [ "$${left:-0}" -gt 0 ]; then \
	    echo "route-vsu: FAIL detailed route leaves $$left violations (5_route_drc.rpt)"; exit 1; fi; \
	  echo "route-vsu: detailed route is clean"
	$(call vsu_report,5_route,extracted)

vsu-eco-stage:
	rm -f $(VSU_RESULTS)/5_4_* $(VSU_LOGS)/5_4_hold_eco.log
	rm -rf $(VSU_STAGE_REPORTS)/5_4_hold_eco
	: > $(BUILD)/vsu/eco.log
	$(call vsu_orfs,run RUN_SCRIPT=$(abspath flow/vsu/hold_eco.tcl) RUN_LOG_NAME_STEM=5_4_hold_eco \
	  VSU_ECO_REPAIR_OPTIONS="$(VSU_ECO_REPAIR_OPTIONS)",eco)
	@grep -q '^eco: done' $(VSU_LOGS)/5_4_hold_eco.log \
	  || { tail -20 $(VSU_LOGS)/5_4_hold_eco.log; echo "eco-vsu: FAIL no repaired database"; exit 1; }
	@grep '^eco:' $(VSU_LOGS)/5_4_hold_eco.log
	cp $(VSU_RESULTS)/5_4_hold_eco.odb $(VSU_RESULTS)/5_route.odb
	$(call vsu_report,5_4_hold_eco,extracted)

vsu-gds-stages:
	rm -f $(VSU_RESULTS)/6_* $(BUILD)/vsu/final.*
	: > $(BUILD)/vsu/gds.log
	$(call vsu_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,gds)
	$(call vsu_orfs,do-gds,gds)
	$(foreach kind,odb def v sdc gds,cp $(VSU_RESULTS)/6_final.$(kind) $(BUILD)/vsu/final.$(kind) && ) true
	$(call vsu_report,6_final,extracted)
