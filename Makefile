.DEFAULT_GOAL := all

include tools/tools.mk

LEVELS := vsu_slice vsu_splitter

vsu_slice_SDC ?= constraints/vsu_slice/func_900.sdc
vsu_slice_CONFIG := flow/vsu_slice/config.mk
vsu_slice_HEIGHT := 140
vsu_slice_WIDTH := 80.784
vsu_slice_MACRO_LEFS := $(RAM_LEFS)
vsu_slice_ROUTE_CONFIG := flow/vsu_slice/route.mk

vsu_splitter_SDC ?= constraints/vsu_splitter/func_900.sdc
vsu_splitter_CONFIG := flow/vsu_splitter/config.mk
vsu_splitter_HEIGHT := 140
vsu_splitter_WIDTH := 71.280
vsu_splitter_PIN_FOLLOW = $(BUILD)/vsu_slice/pins.txt
vsu_splitter_ROUTE_CONFIG := flow/vsu_splitter/route.mk

# every level is built at the grade's constraints
vsu_SDC ?= constraints/vsu/func_900.sdc
vsu_SYNTH_SDC ?= constraints/vsu/synth_900.sdc

include tools/vsu.mk
include tools/flat.mk
include model/murphi/model.mk
include tools/sim.mk
include tools/scan.mk
include tools/checks.mk
include tools/handoff.mk

.PHONY: all ci ci-flow check-floorplan-bad pictures $(foreach level,$(LEVELS),synth-$(level) place-$(level) check-floorplan-$(level) equiv-$(level))

all: $(foreach level,$(LEVELS),check-floorplan-$(level) equiv-$(level)) place-vsu

$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call synth_stage,$*)

$(foreach level,$(LEVELS),place-$(level)): place-%: synth-%
	$(call place_stage,$*)

# the splitter's broadcast pins line up with the slice's
place-vsu_splitter: place-vsu_slice

# the levels with a route configuration go on through routing to GDS
ROUTED_LEVELS := $(foreach level,$(LEVELS),$(if $($(level)_ROUTE_CONFIG),$(level)))

.PHONY: $(foreach level,$(ROUTED_LEVELS),grt-$(level) route-$(level) gds-$(level))

$(foreach level,$(ROUTED_LEVELS),grt-$(level)): grt-%: place-%
	$(call grt_stage,$*)

$(foreach level,$(ROUTED_LEVELS),route-$(level)): route-%: place-%
	$(call route_stage,$*)

$(foreach level,$(ROUTED_LEVELS),gds-$(level)): gds-%: route-%
	$(call gds_stage,$*)

$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: place-%
	$(call equiv_stage,$*)

$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: place-%
	python3 scripts/check_floorplan.py $* --def $(BUILD)/$*/placed.def --netlist $(BUILD)/$*/synth.v \
	  --config $($*_CONFIG) $(if $($*_PIN_FOLLOW),--follow $($*_PIN_FOLLOW))

# small copies of the pictures for runs/, about 800 pixels wide
RUN_PICTURES := $(foreach level,$(LEVELS),$(foreach stage,2_floorplan 3_3_place_gp 3_6_place_repair_timing, \
  $(level)/$(level).$(stage).png)) vsu/vsu.3_6_place_repair_timing.png vsu/vsu.6_final.png

# the routed top, drawn from its final DEF with the partitions' abstracts
$(BUILD)/vsu/pictures/vsu.6_final.png: $(BUILD)/vsu/final.def
	@mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ \
	  PICTURE_LEFS="$(VSU_VIEWS)/vsu_slice.lef $(VSU_VIEWS)/vsu_splitter.lef" \
	  $(OPENROAD) -no_init -exit flow/vsu/picture.tcl > $(BUILD)/vsu/picture_final.log 2>&1

# each routed level with its spare groups marked
SPARE_PICTURE_LEFS_vsu_slice := $(RAM_LEFS)
SPARE_PICTURE_LEFS_vsu := $(VSU_VIEWS)/vsu_slice.lef $(VSU_VIEWS)/vsu_splitter.lef
define spare_picture
$(BUILD)/$(1)/pictures/$(1).spares.png: $(BUILD)/$(1)/final.def
	@mkdir -p $$(dir $$@)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_OUT=$$@ PICTURE_LEFS="$(SPARE_PICTURE_LEFS_$(1))" \
	  $(OPENROAD) -gui -no_init flow/common/spare_picture.tcl > $(BUILD)/$(1)/spare_picture.log 2>&1
	test -s $$@
endef
$(foreach level,vsu_slice vsu_splitter vsu,$(eval $(call spare_picture,$(level))))

# the spare pictures keep their colours, since the marked groups are a few pixels wide
SPARE_RUN_PICTURES := vsu_slice/vsu_slice.spares.png vsu_splitter/vsu_splitter.spares.png vsu/vsu.spares.png

pictures: $(BUILD)/vsu/pictures/vsu.6_final.png $(foreach level,vsu_slice vsu_splitter vsu,$(BUILD)/$(level)/pictures/$(level).spares.png)
	$(foreach picture,$(RUN_PICTURES),mkdir -p runs/$(dir $(picture)) && \
	  magick $(BUILD)/$(dir $(picture))pictures/$(notdir $(picture)) -resize 800x -colors 8 -strip runs/$(picture);)
	$(foreach picture,$(SPARE_RUN_PICTURES),magick $(BUILD)/$(dir $(picture))pictures/$(notdir $(picture)) \
	  -resize 1200x -strip runs/$(picture);)

# the floorplan check must fail on a layout that breaks the plan
check-floorplan-bad:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py vsu_slice --def tests/cases/bad_slice.def \
	  --netlist tests/cases/bad_slice.v --config tests/cases/bad_slice.mk > $(BUILD)/check_floorplan_bad.log
	grep -q 'u_ram_1 is turned FN' $(BUILD)/check_floorplan_bad.log
	grep -q 'bc_data\[0\] is on the north edge' $(BUILD)/check_floorplan_bad.log
	grep -q 'routing layers M2 to M6' $(BUILD)/check_floorplan_bad.log
	grep -q 'chains by clock' $(BUILD)/check_floorplan_bad.log
	grep -q 'inside the 1.08 um keep-out' $(BUILD)/check_floorplan_bad.log
	grep -q 'ends on u_ring_node.u_clk_reset_sync.stage1' $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan: the bad slice fails as it should"

# the slice through placement, its proof and its floorplan check, and the check's bad case
ci-flow: place-vsu_slice
	$(MAKE) --no-print-directory equiv-vsu_slice
	$(MAKE) --no-print-directory check-floorplan-vsu_slice
	$(MAKE) --no-print-directory check-floorplan-bad

CI_OUT := $(BUILD)/signoff/ci

# CI runs four lanes side by side, each step in turn within its lane, at pinned thread counts
# that add up to the machine's fifteen cores: sign-off's checks of the design, bench and
# coverage at the top, most of it the bench's build; its mutants, which build the bench again;
# the slice's flow, its proof and floorplan check, then sign-off's early run on each level, the
# slice and the splitter placed and the top synthesized on their views; and the slice's own
# bench, the simulations of the reset, the latency monitors and the register-file read timing,
# and the project checks on their planted cases. Every step runs, each prints its verdict and
# time, and the last line counts them.
CI_THREADS_bench := 3
CI_THREADS_mutants := 7
CI_THREADS_flow := 3
CI_THREADS_checks := 2

CI_STEPS_bench := \
  "signoff run -j $(CI_THREADS_bench) signoff/vsu.toml --only lock,design,bench,coverage --out $(CI_OUT)/vsu"
CI_STEPS_mutants := \
  "signoff run -j $(CI_THREADS_mutants) signoff/vsu.toml --only mutants --out $(CI_OUT)/vsu.mutants"
CI_STEPS_flow := \
  "$(MAKE) --no-print-directory THREADS=$(CI_THREADS_flow) ci-flow" \
  "signoff run -j $(CI_THREADS_flow) signoff/vsu_slice.toml --early $(BUILD)/vsu_slice/placed.def --out $(CI_OUT)/vsu_slice.early" \
  "$(MAKE) --no-print-directory THREADS=$(CI_THREADS_flow) place-vsu_splitter && \
   signoff run -j $(CI_THREADS_flow) signoff/vsu_splitter.toml --early $(BUILD)/vsu_splitter/placed.def --out $(CI_OUT)/vsu_splitter.early" \
  "$(MAKE) --no-print-directory THREADS=$(CI_THREADS_flow) synth-vsu && \
   signoff run -j $(CI_THREADS_flow) signoff/vsu.toml --early $(BUILD)/vsu/synth.v --out $(CI_OUT)/vsu.early"
CI_STEPS_checks := \
  "signoff run -j $(CI_THREADS_checks) signoff/vsu_slice.toml --only design,bench,coverage,mutants --out $(CI_OUT)/vsu_slice" \
  "$(MAKE) --no-print-directory reset-x reset-x-fault bench-latency latency-fault bench-read-x" \
  "$(MAKE) --no-print-directory project-checks-bad"

CI_LANES := bench mutants flow checks

.PHONY: $(addprefix ci-lane-,$(CI_LANES))

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@: > $(CI_OUT)/lanes/$*.result; \
	for step in $(CI_STEPS_$*); do \
	  start=$$(date +%s); \
	  if sh -c "$$step" > $(CI_OUT)/lanes/$*.log.tmp 2>&1; then result=pass; else result=FAIL; fi; \
	  cat $(CI_OUT)/lanes/$*.log.tmp >> $(CI_OUT)/lanes/$*.log; \
	  if [ $$result = FAIL ]; then tail -40 $(CI_OUT)/lanes/$*.log.tmp; fi; \
	  echo "ci: $$result in $$(( $$(date +%s) - start )) s ($*): $$step" | tee -a $(CI_OUT)/lanes/$*.result; \
	done

# The lanes start as separate makes, not under make -j, whose job server the flow's own make
# would inherit.
ci:
	@rm -rf $(CI_OUT)/lanes; mkdir -p $(CI_OUT)/lanes; start=$$(date +%s); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane-$$lane & done; wait; \
	passed=$$(cat $(CI_OUT)/lanes/*.result | grep -c '^ci: pass'); \
	failed=$$(cat $(CI_OUT)/lanes/*.result | grep -c '^ci: FAIL'); \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$passed -eq 9

# Sign-off of the whole unit: both partitions and the top to GDS with their views, the whole
# sign-off of each level in turn, then the project's own scripts. Every step runs, one line per
# level and per script gives its verdict, and the target fails if any fails. The thread counts
# are pinned, so that runs of one commit repeat.
SIGNOFF_BUILD_THREADS ?= 8
SIGNOFF_THREADS ?= 12
SIGNOFF_RECORD ?= --record
# one set of layouts, signed off under the specification's configurations and the grade's,
# each top after its own set's partitions
SIGNOFF_LEVELS := vsu_slice vsu_splitter vsu vsu_slice_900 vsu_splitter_900 vsu_900
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SCRIPTS := power-sources-check flat-timing flat-timing-800 port-groups port-groups-800 clock-tree clock-tree-800 \
  scan-shift-vsu reset-x project-checks bus-plan bench-latency-gates latency-gates-fault

.PHONY: signoff signoff-build release power-sources power-sources-check

signoff-build:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) gds-vsu_slice gds-vsu_splitter
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) gds-vsu

# the feed points of each level's drop analysis, from the top's grid as built
POWER_SOURCES = python3 scripts/power_sources.py --def $(BUILD)/vsu/final.def --pads $(VSU_RESULTS)/vsu_pads.txt \
  --slice-lef $(VSU_VIEWS)/vsu_slice.lef --splitter-lef $(VSU_VIEWS)/vsu_splitter.lef

power-sources:
	$(POWER_SOURCES)

power-sources-check:
	$(POWER_SOURCES) --check

# The release bars on the databases that make signoff built, one level at a time, with a verdict
# line each. An open item fails a level here.
release:
	@mkdir -p $(SIGNOFF_OUT)/release; failed=0; verdicts=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "release: signoff run --release on $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/release/$$level > $(SIGNOFF_OUT)/release_$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(SIGNOFF_OUT)/release_$$level.log | tail -1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=$$((failed + 1));; esac; \
	  verdicts="$$verdicts$$level: $${verdict:-no verdict ($(SIGNOFF_OUT)/release_$$level.log)}\n"; \
	done; \
	printf "$$verdicts" | sed 's/^/release: /'; \
	echo "release: $$failed failed"; \
	test $$failed -eq 0

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@if ! $(MAKE) --no-print-directory signoff-build; then echo "signoff: FAIL the build"; exit 1; fi; \
	failed=0; verdicts=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: signoff run on $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=$$((failed + 1));; esac; \
	  verdicts="$$verdicts$$level: $${verdict:-no verdict ($(SIGNOFF_OUT)/$$level.log)}\n"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$script"; \
	  if $(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) $$script > $(SIGNOFF_OUT)/$$script.log 2>&1; \
	  then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  verdicts="$$verdicts$$script: $$result\n"; \
	done; \
	printf "$$verdicts" | sed 's/^/signoff: /'; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0
