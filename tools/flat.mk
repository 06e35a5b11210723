# Flat timing and the clock measure of the whole unit, the top and its partitions linked from
# their routed netlists, with the extracted parasitics of every level and copy, in laypnr. Each
# corner and mode runs in a session of its own. Included by the Makefile after tools/vsu.mk,
# whose corner libraries it reads.
#
#   make flat-timing        build/flat/summary.txt, and the reports of each corner and mode
#   make clock-tree         build/flat/clock_tree.txt, insertion and skew at each corner
#   make port-groups        build/flat/CORNER_MODE/port_groups.txt, slack of each partition pin group
#   make flat-timing-bad    passes only if flat timing fails on a SPEF that lacks a net
#   make clock-tree-bad     passes only if the clock measure fails on limits no tree meets

FLAT_OUT ?= $(BUILD)/flat
FLAT_THREADS ?= $(THREADS)
FLAT_CORNERS := slow fast
FLAT_MODES := func shift

# the kit has one set of extraction rules, so the top's final report extracts once for both corners
FLAT_TOP_NETLIST ?= $(BUILD)/vsu/final.v
FLAT_TOP_SPEF_slow ?= $(VSU_STAGE_REPORTS)/6_final/stage.spef
FLAT_TOP_SPEF_fast ?= $(VSU_STAGE_REPORTS)/6_final/stage.spef
FLAT_SPLITTER_NETLIST ?= $(VSU_VIEWS)/vsu_splitter.v
FLAT_SPLITTER_SPEF_slow ?= $(VSU_VIEWS)/vsu_splitter_slow.spef
FLAT_SPLITTER_SPEF_fast ?= $(VSU_VIEWS)/vsu_splitter_fast.spef
FLAT_SLICE_NETLIST ?= $(VSU_VIEWS)/vsu_slice.v
FLAT_SLICE_SPEF_slow ?= $(VSU_VIEWS)/vsu_slice_slow.spef
FLAT_SLICE_SPEF_fast ?= $(VSU_VIEWS)/vsu_slice_fast.spef

FLAT_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
FLAT_BLOCKS := u_splitter vsu_splitter $(foreach slice,$(FLAT_SLICES),$(slice) vsu_slice)
FLAT_MACROS := fakeram7_64x256 fakeregfile_64x64

# the requirements' limits on the clock, in ps
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100

# the functional mode's constraints of every level, at the grade by default
FLAT_FUNC_SDC ?= func_900
flat_sdc = constraints/$(1)/$(if $(filter func,$(2)),$(FLAT_FUNC_SDC),$(2)).sdc

flat_spefs = u_splitter $(FLAT_SPLITTER_SPEF_$(1)) $(foreach slice,$(FLAT_SLICES),$(slice) $(FLAT_SLICE_SPEF_$(1)))
flat_sdcs = u_splitter $(call flat_sdc,vsu_splitter,$(1)) $(foreach slice,$(FLAT_SLICES),$(slice) $(call flat_sdc,vsu_slice,$(1)))

# $(call flat_run,SCRIPT,CORNER,MODE,LOG[,VARIABLE=VALUE ...]): one session, the last words
# replacing the defaults
define flat_run
env FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS="$(VSU_LIBS_$(2)) $(VSU_MACRO_LIBS)" FLAT_TOP=vsu \
  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_SPLITTER_NETLIST) $(FLAT_SLICE_NETLIST)" \
  FLAT_BLOCKS="$(FLAT_BLOCKS)" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  FLAT_BLOCK_SPEFS="$(call flat_spefs,$(2))" \
  FLAT_SDC=$(call flat_sdc,vsu,$(3)) FLAT_BLOCK_SDCS="$(call flat_sdcs,$(3))" FLAT_OUT=$(FLAT_OUT) \
  CLOCK_MACROS="$(FLAT_MACROS)" CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  $(5) $(LAYPNR) -threads $(FLAT_THREADS) -exit $(1) > $(4) 2>&1
endef

.PHONY: flat-timing clock-tree flat-timing-bad clock-tree-bad

# negative slack is reported, not failed: only a run that cannot be made fails
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  echo "flat timing: $(corner) $(mode), $(FLAT_OUT)/$(corner)_$(mode).log"; \
	  $(call flat_run,scripts/flat_timing.tcl,$(corner),$(mode),$(FLAT_OUT)/$(corner)_$(mode).log) \
	  || { grep '^flat: ' $(FLAT_OUT)/$(corner)_$(mode).log; tail -3 $(FLAT_OUT)/$(corner)_$(mode).log; exit 1; };))
	@cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(corner)_$(mode)/summary.txt)) \
	  > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt

# both corners run, and the target fails if either breaks a limit or cannot measure
clock-tree:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,scripts/clock_tree.tcl,$(corner),func,$(FLAT_OUT)/clock_$(corner).log) || failed=1; \
	  grep -h '^flat: error\|^clock: error' $(FLAT_OUT)/clock_$(corner).log; \
	  cat $(FLAT_OUT)/clock_$(corner)/summary.txt 2>/dev/null;) \
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/clock_$(corner)/summary.txt) > $(FLAT_OUT)/clock_tree.txt 2>/dev/null; \
	test $$failed -eq 0

# a copy of the slow slice SPEF without one of its nets, read for slice 2 alone
FLAT_BAD_SPEFS = u_splitter $(FLAT_SPLITTER_SPEF_slow) u_slice_0 $(FLAT_SLICE_SPEF_slow) \
  u_slice_1 $(FLAT_SLICE_SPEF_slow) u_slice_2 $(FLAT_OUT)/bad/vsu_slice_slow.spef u_slice_3 $(FLAT_SLICE_SPEF_slow)

flat-timing-bad:
	@mkdir -p $(FLAT_OUT)/bad
	python3 tests/cases/drop_spef_net.py $(FLAT_SLICE_SPEF_slow) $(FLAT_OUT)/bad/vsu_slice_slow.spef \
	  > $(FLAT_OUT)/bad/dropped.txt
	@! $(call flat_run,scripts/flat_timing.tcl,slow,func,$(FLAT_OUT)/bad/flat_timing.log,\
	  FLAT_OUT=$(FLAT_OUT)/bad FLAT_BLOCK_SPEFS="$(FLAT_BAD_SPEFS)")
	grep -q "^flat: no parasitics on u_slice_2/$$(cat $(FLAT_OUT)/bad/dropped.txt) " $(FLAT_OUT)/bad/flat_timing.log
	grep -q '^flat: error: 1 nets with loads lack parasitics' $(FLAT_OUT)/bad/flat_timing.log
	@echo "flat timing: the SPEF without $$(cat $(FLAT_OUT)/bad/dropped.txt) fails as it should"

clock-tree-bad:
	@mkdir -p $(FLAT_OUT)/bad
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/cases/clock_tree_bad.mk clock-tree \
	  FLAT_OUT=$(FLAT_OUT)/bad > $(FLAT_OUT)/bad/clock_tree.log 2>&1
	grep -q '^clock: error: insertion .* is above the limit of 200 ps at slow' $(FLAT_OUT)/bad/clock_tree.log
	grep -q '^clock: error: skew .* is above the limit of 20 ps at fast' $(FLAT_OUT)/bad/clock_tree.log
	@echo "clock tree: the limits of tests/cases/clock_tree_bad.mk fail as they should"

# worst slack and pin times of every partition pin group of every copy, for
# scripts/check_port_budgets.py; like flat-timing, negative slack does not fail
.PHONY: port-groups
port-groups:
	@mkdir -p $(FLAT_OUT)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  echo "port groups: $(corner) $(mode), $(FLAT_OUT)/$(corner)_$(mode)/port_groups.txt"; \
	  $(call flat_run,scripts/flat_port_groups.tcl,$(corner),$(mode),$(FLAT_OUT)/port_groups_$(corner)_$(mode).log) \
	  || { grep '^flat: ' $(FLAT_OUT)/port_groups_$(corner)_$(mode).log; tail -3 $(FLAT_OUT)/port_groups_$(corner)_$(mode).log; exit 1; };))

# flat timing, port groups and the clock measure at the specification's 800 MHz, on the same
# layouts and parasitics
FLAT_800 := $(BUILD)/flat_800
.PHONY: flat-timing-800 port-groups-800 clock-tree-800
flat-timing-800 port-groups-800 clock-tree-800: %-800:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* FLAT_FUNC_SDC=func FLAT_OUT=$(FLAT_800)

# The same reports from every level's global route, with the wires that it estimates, to judge
# the levels together before detailed route. Each level's netlist and parasitics are written
# from its global route database first.
FLAT_GRT := $(BUILD)/flat_grt
flat_grt_db = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/5_1_grt.odb
FLAT_GRT_DB_vsu := $(VSU_RESULTS)/5_1_grt.odb
FLAT_GRT_SETTINGS = FLAT_OUT=$(FLAT_GRT) FLAT_TOP_NETLIST=$(FLAT_GRT)/vsu.v \
  $(foreach corner,$(FLAT_CORNERS),FLAT_TOP_SPEF_$(corner)=$(FLAT_GRT)/vsu.spef \
    FLAT_SPLITTER_SPEF_$(corner)=$(FLAT_GRT)/vsu_splitter.spef FLAT_SLICE_SPEF_$(corner)=$(FLAT_GRT)/vsu_slice.spef) \
  FLAT_SPLITTER_NETLIST=$(FLAT_GRT)/vsu_splitter.v FLAT_SLICE_NETLIST=$(FLAT_GRT)/vsu_slice.v

.PHONY: flat-grt
flat-grt:
	@mkdir -p $(FLAT_GRT)
	$(foreach level,vsu_slice vsu_splitter vsu,env GRT_LIBS="$(VSU_LIBS_slow) $(VSU_MACRO_LIBS) $(if $(filter vsu,$(level)),$(vsu_BOX_LIBS))" \
	  GRT_DB=$(or $(FLAT_GRT_DB_$(level)),$(call flat_grt_db,$(level))) GRT_OUT=$(FLAT_GRT)/$(level) \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit scripts/grt_parasitics.tcl > $(FLAT_GRT)/$(level).log 2>&1 \
	  || { tail -5 $(FLAT_GRT)/$(level).log; exit 1; }; grep '^grt:' $(FLAT_GRT)/$(level).log;)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing port-groups $(FLAT_GRT_SETTINGS)
