RESET_X_BUILD := $(BUILD)/reset_x

.PHONY: reset-x reset-x-fault

# four-state reset simulation: no control output of vsu is unknown after reset
reset-x:
	tools/reset_x $(RTL_DIR) $(RESET_X_BUILD)/rtl

# the check must fail on RTL with a control register left out of reset
reset-x-fault:
	rm -rf $(RESET_X_BUILD)/fault && mkdir -p $(RESET_X_BUILD)/fault
	cp -r $(RTL_DIR) $(RESET_X_BUILD)/fault/rtl
	cd $(RESET_X_BUILD)/fault && patch -s -p1 < $(abspath tests/faults/reset_x_report_valid.patch)
	! tools/reset_x $(RESET_X_BUILD)/fault/rtl $(RESET_X_BUILD)/fault/run
