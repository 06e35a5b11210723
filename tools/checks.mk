CHECKS_BUILD ?= $(BUILD)/checks

.PHONY: project-checks project-checks-bad check-slvt check-utilization check-ir check-spares check-spares-bad \
  check-slvt-bad check-utilization-bad check-ir-bad bus-plan-bad \
  check-port-budgets check-port-budgets-bad port-budgets-doc check-loadless check-loadless-bad

# the unit's figures that sign-off does not judge, read from what the builds and sign-off left
project-checks: check-slvt check-utilization check-ir check-port-budgets check-spares check-loadless

check-spares:
	$(foreach level,vsu_slice vsu_splitter vsu,python3 scripts/check_spares.py $(level) --def $(BUILD)/$(level)/final.def &&) true

# every level is checked, whatever the one before gave
check-loadless:
	@status=0; \
	for level in vsu_slice vsu_splitter; do \
	  python3 scripts/check_loadless.py $$level --def $(BUILD)/$$level/final.def || status=1; \
	done; \
	python3 scripts/check_loadless.py vsu --def $(BUILD)/vsu/final.def \
	  --lef $(VSU_VIEWS)/vsu_slice.lef --lef $(VSU_VIEWS)/vsu_splitter.lef || status=1; \
	exit $$status

check-slvt:
	python3 scripts/check_slvt.py --build $(BUILD)

check-utilization:
	python3 scripts/check_utilization.py --build $(BUILD)

# both sets of runs, each top against its own set's partitions
check-ir:
	python3 scripts/check_ir.py --signoff $(BUILD)/signoff
	python3 scripts/check_ir.py --signoff $(BUILD)/signoff --set _900

# each check must fail on its planted case with the expected message
project-checks-bad: check-slvt-bad check-utilization-bad check-ir-bad bus-plan-bad check-port-budgets-bad check-spares-bad \
  check-loadless-bad

check-slvt-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_slvt.py $(foreach level,vsu vsu_splitter vsu_slice,--netlist $(level)=tests/cases/slvt/$(level).v) \
	  > $(CHECKS_BUILD)/slvt_bad.log
	grep -q "53.3% of the unit's cells are SLVT, over 25%" $(CHECKS_BUILD)/slvt_bad.log
	@echo "check_slvt: the unit with an SLVT-heavy slice fails as it should"

UTILIZATION_CASE := tests/cases/utilization
check-utilization-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_utilization.py vsu_slice $(foreach stage,outline.mk synth.v placed.def final.def, \
	  --$(basename $(stage))=vsu_slice=$(UTILIZATION_CASE)/$(stage)) > $(CHECKS_BUILD)/utilization_bad.log
	grep -q "vsu_slice placed 0.7%" $(CHECKS_BUILD)/utilization_bad.log
	grep -q "the core of $(UTILIZATION_CASE)/final.def is 147.0 um2, not the outline's 122.5 um2" \
	  $(CHECKS_BUILD)/utilization_bad.log
	@echo "check_utilization: the final database on another core fails as it should"

IR_CASE := tests/cases/ir
check-ir-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_ir.py $(foreach level,vsu vsu_splitter vsu_slice,--report $(level)=$(IR_CASE)/$(level).json) \
	  > $(CHECKS_BUILD)/ir_bad.log
	grep -q "VDD drops 2.600% over both levels, over 2.5%" $(CHECKS_BUILD)/ir_bad.log
	grep -q "vsu_splitter has no figure for VSS" $(CHECKS_BUILD)/ir_bad.log
	! python3 scripts/check_ir.py --signoff tests/cases/ir_set --set _900 > $(CHECKS_BUILD)/ir_set_bad.log
	grep -q "the top read tests/cases/ir_set/vsu_slice/report.json for vsu_slice, not its own set's" \
	  $(CHECKS_BUILD)/ir_set_bad.log
	grep -q "the top counts 122.85 mW for its partitions, -11.0% off the 138.10 mW of its set's runs" \
	  $(CHECKS_BUILD)/ir_set_bad.log
	@echo "check_ir: the reports over the bar and without a figure, and a grade top that read the 800 MHz partition runs, fail as they should"

BUS_PLAN_CASE := tests/cases/bus_plan
bus-plan-bad:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/bus_plan_bad.rst
	! python3 scripts/bus_plan.py --config flow/vsu/config.mk --floorplan $(BUS_PLAN_CASE)/floorplan.txt \
	  --straps $(BUS_PLAN_CASE)/straps.txt --routed $(BUS_PLAN_CASE)/routed.def \
	  --timing $(BUS_PLAN_CASE)/buses.txt --output $(CHECKS_BUILD)/bus_plan_bad.rst > $(CHECKS_BUILD)/bus_plan_bad.log
	grep -q "no register of u_cp_station in $(BUS_PLAN_CASE)/routed.def" $(CHECKS_BUILD)/bus_plan_bad.log
	grep -q "M6 wires cross slice 1 on 1 track in the via bands" $(CHECKS_BUILD)/bus_plan_bad.log
	test ! -e $(CHECKS_BUILD)/bus_plan_bad.rst
	@echo "bus_plan: the routed top without a station and with a wire in a via band fails as it should"

# the port groups of make port-groups against the partitions' budgets, at the grade's 1111 ps
# and at the specification's 1250 ps, each judged whatever the other gave
PORT_BUDGETS_FLAT ?= $(FLAT_OUT)
PORT_BUDGETS_FLAT_800 ?= $(BUILD)/flat_800
check-port-budgets:
	@status=0; \
	echo "check_port_budgets: the grade in $(PORT_BUDGETS_FLAT)"; \
	python3 scripts/check_port_budgets.py --grade 900 --flat $(PORT_BUDGETS_FLAT) || status=1; \
	echo "check_port_budgets: the specification's clock in $(PORT_BUDGETS_FLAT_800)"; \
	python3 scripts/check_port_budgets.py --flat $(PORT_BUDGETS_FLAT_800) || status=1; \
	exit $$status

# the flat slack tables of doc/port_budgets.rst at both clocks, written whatever the verdict
port-budgets-doc:
	python3 scripts/check_port_budgets.py --flat $(PORT_BUDGETS_FLAT_800) --grade-flat $(PORT_BUDGETS_FLAT) \
	  --doc doc/port_budgets.rst

PORT_BUDGETS_CASE := tests/cases/port_budgets
check-port-budgets-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_port_budgets.py --sessions slow_func --levels vsu_slice \
	  --report slow_func=$(PORT_BUDGETS_CASE)/port_groups.txt > $(CHECKS_BUILD)/port_budgets_bad.log
	grep -q "slice gnt_ in at u_slice_2, slow func setup: flat slack -25.0 ps fails while the slice meets its budget by 35.0 ps" \
	  $(CHECKS_BUILD)/port_budgets_bad.log
	! python3 scripts/check_port_budgets.py --grade 900 --sessions slow_func --levels vsu_slice \
	  --report slow_func=$(PORT_BUDGETS_CASE)/port_groups.txt > $(CHECKS_BUILD)/port_budgets_grade_bad.log
	grep -q "flat slack -25.0 ps fails while the slice meets its budget by 150.0 ps at u_slice_2/gnt_valid, 1100.0 ps of the budget's 925 ps" \
	  $(CHECKS_BUILD)/port_budgets_grade_bad.log
	grep -q "1 failure over 15 port groups at 1111 ps" $(CHECKS_BUILD)/port_budgets_grade_bad.log
	! python3 scripts/check_port_budgets.py --grade 900 --sessions slow_func --levels vsu_slice \
	  --report slow_func=$(PORT_BUDGETS_CASE)/port_groups.txt --signoff $(PORT_BUDGETS_CASE)/grade \
	  > $(CHECKS_BUILD)/port_budgets_grade_sdc_bad.log
	grep -q "grade/vsu_slice_900.toml: the func mode reads constraints/vsu_slice/func.sdc, not constraints/vsu_slice/func_900.sdc" \
	  $(CHECKS_BUILD)/port_budgets_grade_sdc_bad.log
	@echo "check_port_budgets: the grant failing flat within its budget fails as it should at both clocks, and so does a grade configuration on the 800 MHz constraints"

SPARES_CASE := tests/cases/spares
check-spares-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_spares.py vsu_splitter --def $(SPARES_CASE)/bad_splitter.def > $(CHECKS_BUILD)/spares_bad.log
	grep -q "spare groups \[0, 1\], planned 24" $(CHECKS_BUILD)/spares_bad.log
	grep -q "spare group 1 has no nand_1" $(CHECKS_BUILD)/spares_bad.log
	grep -q "spare flop spare_0_flop_1 is on no scan chain" $(CHECKS_BUILD)/spares_bad.log
	grep -q "spare spare_0_xor_0 input B is off its group's low tie" $(CHECKS_BUILD)/spares_bad.log
	grep -q "spare group 1 spreads over 35.9 by 0.0 um" $(CHECKS_BUILD)/spares_bad.log
	! python3 scripts/check_spares.py vsu_splitter --def $(SPARES_CASE)/bad_splitter.def --taken $(SPARES_CASE)/taken.txt \
	  > $(CHECKS_BUILD)/spares_taken_bad.log
	grep -q "taken spare spare_0_nand_0 input A is still on a tie" $(CHECKS_BUILD)/spares_taken_bad.log
	grep -q "taken spare spare_9_nor_0 is not a spare of the layout" $(CHECKS_BUILD)/spares_taken_bad.log
	@echo "check_spares: the groups with a missing cell, an unchained flop and a loose input fail as they should, and so do a taken spare left on its ties and one that is not there"

LOADLESS_CASE := tests/cases/loadless
check-loadless-bad:
	@mkdir -p $(CHECKS_BUILD)
	! python3 scripts/check_loadless.py vsu_slice --def $(LOADLESS_CASE)/bad_slice.def > $(CHECKS_BUILD)/loadless_bad.log
	grep -q "FAIL rebuffer4 (INVx1_ASAP7_75t_L) drives nothing from Y" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "FAIL u_fa_dead (FAx1_ASAP7_75t_L) drives nothing from CON SN" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "FAIL u_nor_open (NOR2x1_ASAP7_75t_L) drives nothing from Y" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "FAIL spare_0_inv_1 (BUFx2_ASAP7_75t_L) drives nothing from Y" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "vsu_slice: FAIL, 4 failed" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "passed as spares without a load: 2" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "passed as ties that hold spares alone: 1" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "passed as cells that drive ports alone: 2" $(CHECKS_BUILD)/loadless_bad.log
	grep -q "open CON of FAx1_ASAP7_75t_L: 1" $(CHECKS_BUILD)/loadless_bad.log
	! python3 scripts/check_loadless.py vsu_slice --def $(LOADLESS_CASE)/missing.def > $(CHECKS_BUILD)/loadless_missing.log
	grep -q "FAIL no file $(LOADLESS_CASE)/missing.def" $(CHECKS_BUILD)/loadless_missing.log
	@echo "check_loadless: the dead inverter, the adder and the gate without a load and the spare of the wrong cell fail as they should, and so does a missing layout"
