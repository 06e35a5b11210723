# Release 1.2.1, a metal-only change to release 1.2 (doc/eco.rst). Release 1.2's databases are
# built by the usual stages from the committed files; the change is applied to copies.
#
#   eco-source      the RTL, bench and model with the patches of eco/ applied, in ECO_SOURCE
#   eco-synth       the patched splitter synthesized, as the netlist that equivalence compares with
#   eco-splitter    eco/splitter.tcl on release 1.2's routed splitter, then its final views and GDS
#   eco-top         the splitter's timing views from the changed layout and the top's GDS merged
#                   with the changed splitter; the top's own layout is release 1.2's
#   eco-signoff     all of the above from release 1.2's databases, the sign-off of each ECO
#                   configuration and the project's scripts on the ECO's tree, one verdict a line
#
# ECO_BUILD is laid out like BUILD, with the slice's folder a link to release 1.2's, so the
# project's scripts run on it with BUILD=$(ECO_BUILD).

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := eco/bench.patch eco/rtl.patch
ECO_SPLITTER := $(ECO_BUILD)/vsu_splitter
ECO_VARIANT := eco_1_2_1
ECO_SPLITTER_WORK := $(abspath $(ECO_SPLITTER)/orfs)
ECO_SPLITTER_RESULTS := $(ECO_SPLITTER_WORK)/results/asap7/vsu_splitter/$(ECO_VARIANT)
ECO_TOP := $(ECO_BUILD)/vsu
ECO_TOP_WORK := $(abspath $(ECO_TOP)/orfs)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/vsu/base
ECO_VIEWS := $(ECO_TOP)/views
SPLITTER_RESULTS := $(BUILD)/vsu_splitter/orfs/results/asap7/vsu_splitter/base

.PHONY: eco-source eco-synth eco-splitter eco-top eco-tree eco-signoff

eco-source:
	@mkdir -p $(ECO_BUILD)
	$(REDO) $(ECO_BUILD)/source.stamp $(ECO_PATCHES) $(shell git ls-files rtl tb model) -- \
	  sh -c 'rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done'

eco-synth: eco-source
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl synth-vsu_splitter

# The stage writes the changed database as the fill stage of a variant of the splitter's flow,
# and the flow's last two stages give the final database, netlist, DEF and GDS from it.
eco_orfs = make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(vsu_splitter_ROUTE_CONFIG)) \
  WORK_HOME=$(ECO_SPLITTER_WORK) FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  FLOW_SDC_FILE=$(abspath $(vsu_splitter_SDC)) SKIP_REPORT_METRICS=1 $(1) >> $(ECO_SPLITTER)/finish.log 2>&1 \
  || { tail -30 $(ECO_SPLITTER)/finish.log; exit 1; }

eco-splitter: eco-synth gds-vsu_splitter
	$(REDO) $(ECO_SPLITTER)/eco.stamp $(BUILD)/vsu_splitter/final.odb $(SPLITTER_RESULTS)/5_route.sdc eco/splitter.tcl -- \
	  $(MAKE) --no-print-directory eco-splitter-stage
	@grep -h '^eco: [0-9]' $(ECO_SPLITTER)/eco.log

.PHONY: eco-splitter-stage
eco-splitter-stage:
	rm -rf $(ECO_SPLITTER_WORK) $(ECO_SPLITTER)/final.* $(ECO_SPLITTER)/reports
	mkdir -p $(ECO_SPLITTER_RESULTS) $(ECO_SPLITTER)/reports
	: > $(ECO_SPLITTER)/finish.log
	cp $(BUILD)/vsu_splitter/final.def $(ECO_SPLITTER)/start.def
	env ECO_START=$(BUILD)/vsu_splitter/final.odb ECO_RESULT=$(ECO_SPLITTER_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(ECO_SPLITTER)/reports ECO_TAKEN=$(ECO_SPLITTER)/spares_taken.txt \
	  $(LAYPNR) -threads $(THREADS) -exit eco/splitter.tcl > $(ECO_SPLITTER)/eco.log 2>&1 \
	  || { grep '^eco: error' $(ECO_SPLITTER)/eco.log || tail -20 $(ECO_SPLITTER)/eco.log; exit 1; }
	@left=$$(grep -c 'violation type' $(ECO_SPLITTER)/reports/route_drc.rpt || true); \
	  if [ "$${left:-0}" -gt 0 ]; then echo "eco-splitter: FAIL detailed route leaves $$left violations"; exit 1; fi
	cp $(SPLITTER_RESULTS)/5_route.sdc $(ECO_SPLITTER_RESULTS)/5_route.sdc
	cp $(SPLITTER_RESULTS)/5_route.sdc $(ECO_SPLITTER_RESULTS)/6_1_fill.sdc
	$(call eco_orfs,do-6_final.sdc do-6_report)
	$(call eco_orfs,do-gds)
	$(foreach kind,odb def v sdc gds,cp $(ECO_SPLITTER_RESULTS)/6_final.$(kind) $(ECO_SPLITTER)/final.$(kind) && ) true
	$(foreach file,outline.mk placed.def placed.odb pins.txt,ln -sfn $(abspath $(BUILD)/vsu_splitter/$(file)) $(ECO_SPLITTER)/$(file) && ) true
	mkdir -p $(ECO_SPLITTER)/reports/6_final
	env STAGE_DB=$(ECO_SPLITTER_RESULTS)/6_final.odb STAGE_SDC=$(ECO_SPLITTER_RESULTS)/6_final.sdc \
	  STAGE_PARASITICS=extracted STAGE_REPORTS=$(ECO_SPLITTER)/reports/6_final \
	  $(LAYPNR) -threads $(THREADS) -exit flow/common/stage_report.tcl > $(ECO_SPLITTER)/reports/6_final.log 2>&1 \
	  || { tail -20 $(ECO_SPLITTER)/reports/6_final.log; exit 1; }
	@grep -h -E '^(tree|[0-9]_[a-z0-9_]+):' $(ECO_SPLITTER)/reports/6_final.log

# The top's layout is release 1.2's. Its GDS is merged again with the changed splitter's, and the
# splitter's views are written again from its changed layout; the slice's are release 1.2's.
eco_top_orfs = make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/vsu/route.mk) \
  WORK_HOME=$(ECO_TOP_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_SDC_FILE=$(abspath $(vsu_SDC)) \
  VSU_VIEWS=$(abspath $(ECO_VIEWS)) VSU_PARTITION_GDS="$(abspath $(BUILD)/vsu_slice/final.gds $(ECO_SPLITTER)/final.gds)" \
  VSU_ROUTE_SETTINGS=$(VSU_ROUTE_SETTINGS) SKIP_REPORT_METRICS=1 $(1) >> $(ECO_TOP)/gds.log 2>&1 \
  || { tail -30 $(ECO_TOP)/gds.log; exit 1; }

eco-top: eco-splitter gds-vsu
	@mkdir -p $(ECO_VIEWS)
	$(foreach file,$(notdir $(wildcard $(addprefix $(VSU_VIEWS)/vsu_slice,.lef .v *.lib *.spef *.sdc))),\
	  ln -sfn $(abspath $(VSU_VIEWS)/$(file)) $(ECO_VIEWS)/$(file) && ) true
	$(MAKE) --no-print-directory VSU_VIEWS=$(ECO_VIEWS) vsu_splitter_VIEW_DB=$(ECO_SPLITTER)/final.odb eco-views
	$(REDO) $(ECO_TOP)/gds.stamp $(BUILD)/vsu/final.def $(BUILD)/vsu_slice/final.gds $(ECO_SPLITTER)/final.gds -- \
	  $(MAKE) --no-print-directory eco-top-gds

# called with VSU_VIEWS set to the ECO's views
.PHONY: eco-views eco-top-gds
eco-views:
	$(call vsu_abstract,vsu_splitter)
	$(call vsu_view,vsu_splitter,slow)
	$(call vsu_view,vsu_splitter,typical)
	$(call vsu_view,vsu_splitter,fast)

eco-top-gds:
	rm -rf $(ECO_TOP_WORK) && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/vsu/base $(ECO_TOP)/reports/6_final
	: > $(ECO_TOP)/gds.log
	$(foreach kind,odb def v sdc,cp $(VSU_RESULTS)/6_final.$(kind) $(ECO_TOP_RESULTS)/6_final.$(kind) && ) true
	cp $(VSU_RESULTS)/vsu_pads.txt $(VSU_RESULTS)/vsu_floorplan.txt $(VSU_RESULTS)/vsu_straps.txt $(ECO_TOP_RESULTS)/
	$(call eco_top_orfs,do-gds)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	$(foreach kind,odb def v sdc,cp $(VSU_RESULTS)/6_final.$(kind) $(ECO_TOP)/final.$(kind) && ) true
	ln -sfn $(abspath $(VSU_STAGE_REPORTS)/6_final/stage.spef) $(ECO_TOP)/reports/6_final/stage.spef
	ln -sfn $(abspath $(BUILD)/vsu_slice) $(ECO_BUILD)/vsu_slice
	cp $(BUILD)/vsu_slice/final.def $(ECO_BUILD)/vsu_slice_start.def
	cp $(BUILD)/vsu/final.def $(ECO_TOP)/start.def

# The sign-off of the three ECO configurations, the slice's first since the top's levels check
# reads its verdict, then the project's scripts on the ECO's tree. The bus plan is not among them:
# the top's wiring is release 1.2's, and the script writes the plan's document.
ECO_SIGNOFF_LEVELS := vsu_slice vsu_splitter vsu
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_RECORD)
ECO_SIGNOFF_FLAGS_vsu_slice ?= $(ECO_SIGNOFF_FLAGS)
ECO_SIGNOFF_FLAGS_vsu_splitter ?= $(ECO_SIGNOFF_FLAGS)
ECO_SIGNOFF_FLAGS_vsu ?= $(ECO_SIGNOFF_FLAGS)
ECO_OWN_SCRIPTS := eco-bench eco-bench-release-1-2 eco-unchanged eco-unchanged-bad eco-scan-shift
ECO_SCRIPTS := power-sources-check flat-timing port-groups clock-tree reset-x project-checks \
  bench-latency-gates latency-gates-fault
ECO_SCRIPT_SETTINGS = BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl THREADS=$(SIGNOFF_BUILD_THREADS) \
  SPARES_TAKEN_vsu_splitter=$(ECO_SPLITTER)/spares_taken.txt

# The patched bench on the RTL of release 1.2.1, where every run passes, and on release 1.2's,
# where the three runs that hold the new cases fail and the other nine pass as before.
ECO_BENCH_NEW := test=workload test=ring test=reset_clk

# eco_bench RTL OUT EXPECTED_FAILS
define eco_bench
rm -rf $(2) && mkdir -p $(2)
printf '%s\n' $(abspath $(ECO_SOURCE)/model/vsu_model_pkg.sv) $(abspath $(1))/*.v $(abspath $(1))/macro_models/*.v \
  $(abspath tests/models/ICGx1_ASAP7_75t_L.v) $(abspath $(ECO_SOURCE)/tb/vsu_tb.sv) > $(2)/files.f
status=0; for run in $(BENCH_RUNS); do \
  log=$(2)/$$run.log; \
  if poppy sim -f $(2)/files.f -I$(ECO_SOURCE)/tb -I$(1) --top vsu_tb --seed 1 --threads 1 --build-threads 1 \
    $$(echo $$run | sed 's/^/+/; s/,/ +/g') > $$log 2>&1 && tail -n 1 $$log | grep -qx 'BENCH PASS'; \
  then verdict=PASS; else verdict=FAIL; fi; \
  case " $(3) " in *" $$run "*) expected=FAIL;; *) expected=PASS;; esac; \
  echo "$$verdict $$run, expected $$expected$$(grep -m 1 -h '^BENCH FAIL' $$log | sed 's/^/: /')"; \
  [ $$verdict = $$expected ] || status=1; \
done; exit $$status
endef

.PHONY: eco-bench eco-bench-release-1-2
eco-bench: eco-source
	$(call eco_bench,$(ECO_SOURCE)/rtl,$(ECO_BUILD)/bench)
	@grep -h '^FIGURE short_store' $(ECO_BUILD)/bench/test=workload.log

eco-bench-release-1-2: eco-source
	$(call eco_bench,rtl,$(ECO_BUILD)/bench_release_1_2,$(ECO_BENCH_NEW))

# The slice and the top keep release 1.2's layout. Their DEF and netlists equal release 1.2's, and
# the top's GDS differs from release 1.2's in the splitter's cell alone.
PYTHON_EXE ?= /opt/eda/bin/python3
ECO_UNCHANGED = $(PYTHON_EXE) scripts/eco_unchanged.py

.PHONY: eco-unchanged eco-unchanged-bad
eco-unchanged:
	$(ECO_UNCHANGED) $(foreach kind,def v gds,--same $(BUILD)/vsu_slice/final.$(kind) $(ECO_BUILD)/vsu_slice/final.$(kind)) \
	  $(foreach kind,def v,--same $(BUILD)/vsu/final.$(kind) $(ECO_TOP)/final.$(kind)) \
	  --gds $(BUILD)/vsu/final.gds $(ECO_TOP)/final.gds --may-differ vsu_splitter

# the changed splitter's own GDS against release 1.2's, with no cell allowed to differ
eco-unchanged-bad:
	@mkdir -p $(ECO_BUILD)/checks
	! $(ECO_UNCHANGED) --gds $(BUILD)/vsu_splitter/final.gds $(ECO_SPLITTER)/final.gds > $(ECO_BUILD)/checks/unchanged_bad.log
	grep -q "FAIL cell vsu_splitter differs on layers" $(ECO_BUILD)/checks/unchanged_bad.log
	@echo "eco_unchanged: the changed splitter fails as it should"

# every chain of the changed splitter, the taken flop's among them, and of the unit through it
.PHONY: eco-scan-shift
eco-scan-shift:
	rm -rf $(ECO_BUILD)/scan_shift
	tools/scan_shift vsu_splitter --build $(ECO_BUILD) --out $(ECO_BUILD)/scan_shift/vsu_splitter --threads $(SCAN_THREADS)
	tools/scan_shift vsu --build $(ECO_BUILD) --placed $(VSU_RESULTS)/3_6_place_repair_timing.odb \
	  --out $(ECO_BUILD)/scan_shift/vsu --threads $(SCAN_THREADS)

# the part of the changed splitter that the change reaches, with the taken spares and new nets
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO_SPLITTER)/pictures runs/vsu_splitter
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_SPLITTER)/final.def PICTURE_TAKEN=$(ECO_SPLITTER)/spares_taken.txt \
	  PICTURE_OUT=$(ECO_SPLITTER)/pictures/vsu_splitter.eco.png \
	  $(OPENROAD) -gui -no_init eco/picture.tcl > $(ECO_SPLITTER)/picture.log 2>&1
	magick $(ECO_SPLITTER)/pictures/vsu_splitter.eco.png -resize 600x -colors 16 -strip runs/vsu_splitter/vsu_splitter.eco_1_2_1.png

# The hand-off views of release 1.2.1, from the ECO's tree into $(ECO_BUILD)/handoff, at make
# signoff's thread count, since at another the stamps would have release 1.2 built again.
.PHONY: eco-handoff eco-handoff-views
eco-handoff:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) eco-handoff-views

eco-handoff-views: eco-top
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o gds-vsu handoff-views

eco-signoff:
	@mkdir -p $(ECO_BUILD)/signoff
	@if ! $(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) signoff-build || \
	  ! $(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) eco-top; then echo "eco-signoff: FAIL the build"; exit 1; fi; \
	failed=0; verdicts=""; \
	for level in $(ECO_SIGNOFF_LEVELS); do \
	  case $$level in vsu_slice) flags="$(ECO_SIGNOFF_FLAGS_vsu_slice)";; vsu_splitter) flags="$(ECO_SIGNOFF_FLAGS_vsu_splitter)";; \
	    *) flags="$(ECO_SIGNOFF_FLAGS_vsu)";; esac; \
	  echo "eco-signoff: signoff run on $$level-eco $$flags"; \
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_THREADS) $$flags --out $(ECO_BUILD)/signoff/$$level \
	    > $(ECO_BUILD)/signoff/$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(ECO_BUILD)/signoff/$$level.log | tail -1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=$$((failed + 1));; esac; \
	  verdicts="$$verdicts$$level-eco: $${verdict:-no verdict ($(ECO_BUILD)/signoff/$$level.log)}\n"; \
	done; \
	for script in $(ECO_OWN_SCRIPTS) $(ECO_SCRIPTS); do \
	  echo "eco-signoff: make $$script"; \
	  case $$script in eco-*) settings="THREADS=$(SIGNOFF_BUILD_THREADS)";; *) settings="$(ECO_SCRIPT_SETTINGS)";; esac; \
	  if $(MAKE) --no-print-directory $$settings $$script > $(ECO_BUILD)/signoff/$$script.log 2>&1; \
	  then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  verdicts="$$verdicts$$script: $$result\n"; \
	done; \
	printf "$$verdicts" | sed 's/^/eco-signoff: /'; \
	echo "eco-signoff: $$failed failed"; \
	test $$failed -eq 0

# The same with the release bars, which judge the figures that eco-signoff recorded. Its runs
# replace eco-signoff's, since the top's levels check reads the partitions' reports there.
eco-release:
	$(MAKE) --no-print-directory ECO_SIGNOFF_FLAGS=--release eco-signoff
