# the top level vsu, built on the partitions' placed abstracts

vsu_SDC ?= constraints/vsu/func.sdc
vsu_CONFIG := flow/vsu/config.mk
VSU_FLOW := $(wildcard flow/vsu/*.tcl) flow/vsu/config.mk
VSU_NETLIST := $(BUILD)/vsu/synth.v
VSU_VIEWS := $(BUILD)/vsu/views
VSU_WORK := $(abspath $(BUILD)/vsu/orfs)
VSU_RESULTS := $(VSU_WORK)/results/asap7/vsu/base
VSU_PARTITIONS := vsu_slice vsu_splitter
vsu_placed = $(BUILD)/$(1)/placed.odb

# every flavour, since the partitions mix them
vsu_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
VSU_LIBS_slow := $(call vsu_libs,SS)
VSU_LIBS_fast := $(call vsu_libs,FF)
VSU_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
VSU_TOP_LIBS := $(VSU_LIBS_slow) $(VSU_VIEWS)/vsu_slice_slow.lib $(VSU_VIEWS)/vsu_splitter_slow.lib

.PHONY: views-vsu place-vsu timing-vsu route-check-vsu picture-vsu bus-plan

# one session a corner, or the fast view takes the slow clock-to-output
views-vsu: $(foreach level,$(VSU_PARTITIONS),place-$(level))
	@mkdir -p $(VSU_VIEWS)
	$(foreach level,$(VSU_PARTITIONS),$(foreach corner,slow fast, \
	$(REDO) $(VSU_VIEWS)/$(level)_$(corner).stamp $(call vsu_placed,$(level)) $($(level)_SDC) \
	  flow/vsu/views.tcl -- \
	  env VIEW_DB=$(call vsu_placed,$(level)) VIEW_SDC=$($(level)_SDC) VIEW_TOP=$(level) \
	    VIEW_CORNER=$(corner) VIEW_LIBS="$(VSU_LIBS_$(corner)) $(VSU_MACRO_LIBS)" VIEW_OUT=$(VSU_VIEWS) \
	    $(LAYPNR) -threads $(THREADS) -exit flow/vsu/views.tcl > $(VSU_VIEWS)/$(level)_$(corner).log 2>&1 \
	  || { tail -20 $(VSU_VIEWS)/$(level)_$(corner).log; exit 1; };))

# through global placement and the timing repair after it
place-vsu: views-vsu
	@test -f $(VSU_NETLIST) || { echo "vsu: no netlist at $(VSU_NETLIST)"; exit 1; }
	$(REDO) $(BUILD)/vsu/place.stamp $(VSU_NETLIST) $(vsu_SDC) $(VSU_FLOW) \
	  $(wildcard $(VSU_VIEWS)/*.lef $(VSU_VIEWS)/*.lib) -- \
	  sh -c 'rm -rf $(VSU_WORK) && mkdir -p $(VSU_RESULTS) && \
	    cp $(VSU_NETLIST) $(VSU_RESULTS)/1_2_yosys.v && cp $(vsu_SDC) $(VSU_RESULTS)/1_2_yosys.sdc && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(vsu_CONFIG)) \
	      WORK_HOME=$(VSU_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	      SDC_FILE=$(abspath $(vsu_SDC)) VSU_VIEWS=$(abspath $(VSU_VIEWS)) SKIP_REPORT_METRICS=1 \
	      -o $(VSU_RESULTS)/1_2_yosys.v -o $(VSU_RESULTS)/1_2_yosys.sdc \
	      place do-3_6_place_repair_timing > $(BUILD)/vsu/place.log 2>&1 \
	    || { tail -30 $(BUILD)/vsu/place.log; exit 1; }'
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timing-vsu route-check-vsu picture-vsu bus-plan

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
	echo 'read_db $(VSU_RESULTS)/3_6_place_repair_timing.odb; write_def $(BUILD)/vsu/placed.def' \
	  > $(BUILD)/vsu/write_def.tcl
	$(LAYPNR) -exit $(BUILD)/vsu/write_def.tcl > $(BUILD)/vsu/write_def.log 2>&1
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/vsu/placed.def PICTURE_OUT=runs/vsu_placed.png \
	  PICTURE_LEFS="$(VSU_VIEWS)/vsu_slice.lef $(VSU_VIEWS)/vsu_splitter.lef" \
	  $(OPENROAD) -no_init -exit flow/vsu/picture.tcl > $(BUILD)/vsu/picture.log 2>&1

bus-plan:
	python3 scripts/bus_plan.py --config flow/vsu/config.mk \
	  --slice-lef $(VSU_VIEWS)/vsu_slice.lef --splitter-lef $(VSU_VIEWS)/vsu_splitter.lef \
	  --floorplan $(VSU_RESULTS)/vsu_floorplan.txt --straps $(VSU_RESULTS)/vsu_straps.txt \
	  --timing $(BUILD)/vsu/reports/route/buses.txt --route $(BUILD)/vsu/route_check.log \
	  --output doc/bus_plan.rst
