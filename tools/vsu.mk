# The top level vsu, on the partitions' placed views. Included by the Makefile after
# tools/tools.mk and the partitions' settings.

vsu_SDC ?= constraints/vsu/func.sdc
# synthesis sees no wire between the partitions, so its own constraints hold the arbiter to the
# share of the head and grant loop that the wires leave it
vsu_SYNTH_SDC ?= $(wildcard constraints/vsu/synth.sdc)
vsu_CONFIG := flow/vsu/config.mk
VSU_PARTITIONS := vsu_slice vsu_splitter
VSU_CORNERS := slow typical fast
VSU_VIEWS := $(BUILD)/vsu/views
VSU_WORK := $(abspath $(BUILD)/vsu/orfs)
VSU_RESULTS := $(VSU_WORK)/results/asap7/vsu/base
VSU_FLOW := $(wildcard flow/vsu/*.tcl) flow/vsu/config.mk $(COMMON_FLOW)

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

# one corner's Liberty of a placed partition, in a session of its own, or the fast view takes
# the slow clock-to-output; the slow session also writes the LEF
define vsu_view
$(REDO) $(VSU_VIEWS)/$(1)_$(2).stamp $(BUILD)/$(1)/placed.odb $($(1)_SDC) flow/vsu/views.tcl -- \
  sh -c 'env VIEW_DB=$(BUILD)/$(1)/placed.odb VIEW_SDC=$($(1)_SDC) VIEW_TOP=$(1) VIEW_CORNER=$(2) \
    VIEW_LIBS="$(VSU_LIBS_$(2)) $(VSU_MACRO_LIBS)" VIEW_OUT=$(VSU_VIEWS) \
    $(LAYPNR) -threads $(THREADS) -exit flow/vsu/views.tcl > $(VSU_VIEWS)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(VSU_VIEWS)/$(1)_$(2).log; exit 1; }'
endef

$(foreach level,$(VSU_PARTITIONS),views-$(level)): views-%: place-%
	@mkdir -p $(VSU_VIEWS)
	$(call vsu_view,$*,slow)
	$(call vsu_view,$*,typical)
	$(call vsu_view,$*,fast)

views-vsu: $(foreach level,$(VSU_PARTITIONS),views-$(level))

synth-vsu: views-vsu
	$(call synth_stage,vsu)

# through global placement and the timing repair after it
place-vsu: synth-vsu
	$(REDO) $(BUILD)/vsu/place.stamp $(BUILD)/vsu/synth.v $(vsu_SDC) $(VSU_FLOW) \
	  $(wildcard $(VSU_VIEWS)/*.lef $(VSU_VIEWS)/*.lib) -- \
	  sh -c 'rm -rf $(VSU_WORK) && mkdir -p $(VSU_RESULTS) && \
	    cp $(BUILD)/vsu/synth.v $(VSU_RESULTS)/1_2_yosys.v && cp $(vsu_SDC) $(VSU_RESULTS)/1_2_yosys.sdc && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(vsu_CONFIG)) \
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

bus-plan:
	python3 scripts/bus_plan.py --config flow/vsu/config.mk \
	  --slice-lef $(VSU_VIEWS)/vsu_slice.lef --splitter-lef $(VSU_VIEWS)/vsu_splitter.lef \
	  --floorplan $(VSU_RESULTS)/vsu_floorplan.txt --straps $(VSU_RESULTS)/vsu_straps.txt \
	  --timing $(BUILD)/vsu/reports/route/buses.txt --route $(BUILD)/vsu/route_check.log \
	  --output doc/bus_plan.rst
