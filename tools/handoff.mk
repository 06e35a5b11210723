# Hand-off views of every level, built from the final databases into $(BUILD)/handoff, not
# committed: the GDS of each level; the LEF and each corner's Liberty of both partitions and of
# the top; and each level's final netlist, SPEF per corner and SDC per mode, the functional one at
# both clocks. The top's views are written like the partitions', a session per corner from an SDC
# without set_driving_cell, with the partitions' own views of that corner inside it.

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := vsu_slice vsu_splitter vsu
HANDOFF_MODES := func func_900 shift

.PHONY: handoff handoff-views handoff-top-views

# Every stage's stamp holds its thread count, so the views are made at that of make signoff, from
# its databases; at another count the levels would be built again.
handoff:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_BUILD_THREADS) handoff-views

handoff-views: gds-vsu handoff-top-views
	@mkdir -p $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(BUILD)/$(level)/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level)/$(level).v && \
	  $(foreach mode,$(HANDOFF_MODES),cp constraints/$(level)/$(mode).sdc $(HANDOFF)/$(level)/$(level)_$(mode).sdc && ) true && ) true
	$(foreach level,$(VSU_PARTITIONS),cp $(VSU_VIEWS)/$(level).lef $(HANDOFF)/$(level)/ && \
	  $(foreach corner,$(VSU_CORNERS),cp $(VSU_VIEWS)/$(level)_$(corner).lib $(VSU_VIEWS)/$(level)_$(corner).spef \
	    $(HANDOFF)/$(level)/ && ) true && ) true
	$(foreach corner,$(VSU_CORNERS),cp $(VSU_STAGE_REPORTS)/6_final/stage.spef $(HANDOFF)/vsu/vsu_$(corner).spef && ) true
	@missing=0; for level in $(HANDOFF_LEVELS); do \
	  for kind in gds v lef; do test -s $(HANDOFF)/$$level/$$level.$$kind || { echo "handoff: no $$level.$$kind"; missing=1; }; done; \
	  for corner in $(VSU_CORNERS); do for kind in lib spef; do \
	    test -s $(HANDOFF)/$$level/$${level}_$$corner.$$kind || { echo "handoff: no $${level}_$$corner.$$kind"; missing=1; }; done; done; \
	  for mode in $(HANDOFF_MODES); do test -s $(HANDOFF)/$$level/$${level}_$$mode.sdc || { echo "handoff: no $${level}_$$mode.sdc"; missing=1; }; done; \
	done; test $$missing -eq 0
	@echo "handoff: every view of $(HANDOFF_LEVELS) in $(HANDOFF)"

# the top's abstract, then each corner's Liberty in a session of its own
handoff-top-views: gds-vsu
	@mkdir -p $(HANDOFF)/vsu
	env VIEW_DB=$(BUILD)/vsu/final.odb VIEW_TOP=vsu VIEW_PARASITICS=none VIEW_CORNERS="$(VSU_CORNERS)" VIEW_OUT=$(HANDOFF)/vsu \
	  $(LAYPNR) -threads $(THREADS) -exit flow/vsu/abstract.tcl > $(HANDOFF)/vsu/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/vsu/abstract.log; exit 1; }
	$(foreach corner,$(VSU_CORNERS),env VIEW_DB=$(BUILD)/vsu/final.odb VIEW_SPEF=$(VSU_STAGE_REPORTS)/6_final/stage.spef \
	  VIEW_SDC=$(vsu_SDC) VIEW_TOP=vsu VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(VSU_LIBS_$(corner)) $(VSU_MACRO_LIBS) $(foreach level,$(VSU_PARTITIONS),$(VSU_VIEWS)/$(level)_$(corner).lib)" \
	  VIEW_OUT=$(HANDOFF)/vsu $(LAYPNR) -threads $(THREADS) -exit flow/vsu/views.tcl > $(HANDOFF)/vsu/vsu_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/vsu/vsu_$(corner).log; exit 1; } ; )
