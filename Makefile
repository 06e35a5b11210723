include tools/tools.mk

LEVELS := vsu_slice vsu_splitter

vsu_slice_SDC ?= constraints/vsu_slice/func.sdc
vsu_slice_CONFIG := flow/vsu_slice/config.mk
vsu_slice_HEIGHT := 140
vsu_slice_UTILIZATION := 0.48
vsu_slice_MACRO_LEFS := $(RAM_LEFS)

vsu_splitter_SDC ?= constraints/vsu_splitter/func.sdc
vsu_splitter_CONFIG := flow/vsu_splitter/config.mk
vsu_splitter_HEIGHT := 140
vsu_splitter_UTILIZATION := 0.58
vsu_splitter_PIN_FOLLOW = $(BUILD)/vsu_slice/pins.txt

.PHONY: all ci ci-flow check-floorplan-bad $(foreach level,$(LEVELS),synth-$(level) place-$(level) check-floorplan-$(level) eqcheck-$(level))

all: $(foreach level,$(LEVELS),check-floorplan-$(level) eqcheck-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call synth_stage,$*)

$(foreach level,$(LEVELS),place-$(level)): place-%: synth-%
	$(call place_stage,$*)

# the splitter's broadcast pins line up with the slice's
place-vsu_splitter: place-vsu_slice

$(foreach level,$(LEVELS),eqcheck-$(level)): eqcheck-%: place-%
	$(call eqcheck_stage,$*)

$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: place-%
	python3 scripts/check_floorplan.py $* --def $(BUILD)/$*/placed.def --netlist $(BUILD)/$*/synth.v \
	  --config $($*_CONFIG) $(if $($*_PIN_FOLLOW),--follow $($*_PIN_FOLLOW))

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
	@echo "check_floorplan: the bad slice fails as it should"

# the slice through placement, its proof and its floorplan check, and the check's bad case
ci-flow: place-vsu_slice
	$(MAKE) --no-print-directory eqcheck-vsu_slice
	$(MAKE) --no-print-directory check-floorplan-vsu_slice
	$(MAKE) --no-print-directory check-floorplan-bad

ci: ci-flow
