# HAND-OFF VIEWS
# One openroad session for each corner and mode, so that no session holds two corners' Liberty. The folder is
# cleared first, so that a view left from an earlier database can't stand in for one that was not written.
# scripts/view_corners.py then holds every delay table to fall from the slow view to the typical and the fast one,
# which a view written with several corners loaded does not (its test: tests/views/run.py).
PYTHON ?= python3
VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# The pin list (scripts/pin_list.py, from the final DEF) and the scan chain order recorded by the stitching go with them.
VIEW_FILES := $(BLOCK).lef $(BLOCK).v $(BLOCK)_pg.v $(BLOCK).gds $(BLOCK)_pins.tsv $(BLOCK)_scan_chains.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(BLOCK)_$(mode)_$(corner).lib $(BLOCK)_$(mode)_$(corner).sdc))

.PHONY: views compare-pins

views: final
	@rm -rf $(VIEWS_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  log=$(FLOW_BUILD)/views_$${corner}_$${mode}.log; \
	  BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) DATABASE=$(FLOW_BUILD)/final.odb CORNER=$$corner MODE=$$mode \
	    $(OPENROAD_RUN) flow/views.tcl > $$log 2>&1 || { echo "views $$corner $$mode failed:"; grep -E '^(views:|Error|\[ERROR)' $$log || tail -n 8 $$log; status=1; }; \
	done; done; \
	$(PYTHON) scripts/pin_list.py $(FLOW_BUILD)/final.def $(VIEWS_DIR)/$(BLOCK)_pins.tsv || status=1; \
	cp $(FLOW_BUILD)/chains.txt $(VIEWS_DIR)/$(BLOCK)_scan_chains.tsv || status=1; \
	for file in $(VIEW_FILES); do \
	  [ -s $(VIEWS_DIR)/$$file ] || { echo "views: $(VIEWS_DIR)/$$file was not written"; status=1; }; \
	done; \
	$(PYTHON) scripts/view_corners.py $(VIEWS_DIR) $(BLOCK) $(VIEW_MODES) || status=1; \
	[ $$status -eq 0 ] && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"; exit $$status

# PIN COMPARISON
# Revision B keeps revision A's north, south and west pins. Only the east edge may differ.
compare-pins:
	$(PYTHON) scripts/compare_pins.py build/tpscan_a/final.def build/tpscan_b/final.def
