SCAN_BUILD ?= $(BUILD)/scan_shift
SCAN_THREADS ?= 2
SCAN_FAULT := tests/scan_shift/fault_scan_enable.edit

.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level)) scan-shift-vsu scan-shift-fault scan-shift-fault-vsu

# every chain of the routed netlist, or of the placed one before the route, shifts a pattern through in poppy
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: place-%
	rm -rf $(SCAN_BUILD)/$*
	tools/scan_shift $* --build $(BUILD) --out $(SCAN_BUILD)/$* --threads $(SCAN_THREADS)

# the top with the partitions' netlists, each chain through the partition chain it feeds
scan-shift-vsu: place-vsu
	rm -rf $(SCAN_BUILD)/vsu
	tools/scan_shift vsu --build $(BUILD) --placed $(VSU_RESULTS)/3_6_place_repair_timing.odb \
	  --out $(SCAN_BUILD)/vsu --threads $(SCAN_THREADS)

# the shift must fail on a slice whose chain is broken by a flop that leaves shift mode
scan-shift-fault: place-vsu_slice
	rm -rf $(SCAN_BUILD)/fault && mkdir -p $(SCAN_BUILD)/fault
	! tools/scan_shift vsu_slice --build $(BUILD) --out $(SCAN_BUILD)/fault --threads $(SCAN_THREADS) \
	  --edit $(SCAN_FAULT) > $(SCAN_BUILD)/fault/result.log 2>&1
	grep -E '^SCAN-SHIFT chain [0-9]+, .*: FAIL' $(SCAN_BUILD)/fault/result.log
	@echo "scan_shift: the broken chain fails as it should"

# and at the top on exactly the four chains that pass through that flop, one in each slice
scan-shift-fault-vsu: place-vsu
	rm -rf $(SCAN_BUILD)/fault_vsu && mkdir -p $(SCAN_BUILD)/fault_vsu
	! tools/scan_shift vsu --build $(BUILD) --placed $(VSU_RESULTS)/3_6_place_repair_timing.odb \
	  --out $(SCAN_BUILD)/fault_vsu --threads $(SCAN_THREADS) --edit vsu_slice=$(SCAN_FAULT) \
	  > $(SCAN_BUILD)/fault_vsu/result.log 2>&1
	grep -E '^SCAN-SHIFT chain [0-9]+, .*: FAIL' $(SCAN_BUILD)/fault_vsu/result.log
	test $$(grep -cE '^SCAN-SHIFT chain [0-9]+, .*: FAIL' $(SCAN_BUILD)/fault_vsu/result.log) -eq 4
	@echo "scan_shift: the broken chain fails in each slice of the top as it should"
