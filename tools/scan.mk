SCAN_BUILD ?= $(BUILD)/scan_shift
SCAN_THREADS ?= 2

.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level)) scan-shift-fault

# every chain of the placed netlist shifts a pattern through in poppy
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: place-%
	rm -rf $(SCAN_BUILD)/$*
	tools/scan_shift $* --build $(BUILD) --out $(SCAN_BUILD)/$* --threads $(SCAN_THREADS)

# the shift must fail on a slice whose chain is broken by a flop that leaves shift mode
scan-shift-fault: place-vsu_slice
	rm -rf $(SCAN_BUILD)/fault && mkdir -p $(SCAN_BUILD)/fault
	! tools/scan_shift vsu_slice --build $(BUILD) --out $(SCAN_BUILD)/fault --threads $(SCAN_THREADS) \
	  --edit tests/scan_shift/fault_scan_enable.edit > $(SCAN_BUILD)/fault/result.log 2>&1
	grep -E '^SCAN-SHIFT chain [0-9]+, .*: FAIL' $(SCAN_BUILD)/fault/result.log
	@echo "scan_shift: the broken chain fails as it should"
