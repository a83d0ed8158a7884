# Top-level targets of the tpscan block. Flow stages come from flow/flow.mk.
SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: test ci function early model-test unit-tests cases signoff signoff-level signoff-run scan-flush clock-report xcheck register-map clean \
  antenna-test macro-diodes antenna-gds antenna-route

include flow/flow.mk
include flow/views.mk

# CONTINUOUS INTEGRATION
# The README's test command: function checks, the flow through global placement, the early sign-off run on the
# placed database and the floorplan check.
test ci:
	bash scripts/ci.sh

function:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(BLOCK).function

# Revision B is placed only by the full flow, so CI holds its constraints to its limits on its netlist.
EARLY_FROM := $(if $(filter tpscan_b,$(BLOCK)),synth,place)
EARLY_INPUT := $(if $(filter tpscan_b,$(BLOCK)),synth.v,place.odb)

early: $(EARLY_FROM)
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $(FLOW_BUILD)/$(EARLY_INPUT) --out $(SIGNOFF_OUT)/$(BLOCK).early

# MODEL AND UNIT TESTS
model-test:
	$(PYTHON) tests/model/run.py

cases:
	$(PYTHON) -m model.make_cases

unit-tests:
	$(MAKE) -C tests/spectrum
	$(MAKE) -C tests/demod
	$(MAKE) -C tests/control
	$(MAKE) -C tests/host

# SIGN-OFF
# Both revisions, each with the command's run on its final database and the project's own checks of what the
# command does not measure, and the pin comparison between them.
signoff:
	$(MAKE) BLOCK=tpscan_a signoff-level
	$(MAKE) BLOCK=tpscan_b signoff-level
	$(MAKE) compare-pins

signoff-level: signoff-run scan-flush clock-report xcheck

signoff-run: final
	$(SIGNOFF) run signoff/$(BLOCK).toml --out $(SIGNOFF_OUT)/$(BLOCK)

# Shift through every chain of the final netlist, in the order the stitching recorded.
scan-flush: final
	$(PYTHON) tests/scan/flush.py $(FLOW_BUILD)/final.v $(FLOW_BUILD)/chains.txt --build $(FLOW_BUILD)/scan_flush

# Insertion delay, skew and SRAM clock lead at every corner in both modes, one corner to a session.
CLOCK_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(FLOW_BUILD)/clock_$(corner)_$(mode).txt))

clock-report: final
	@DATABASE=$(FLOW_BUILD)/final.odb SPEF_DIR=$(FLOW_BUILD)/final_spef openroad -exit -no_init flow/extract.tcl \
	  > $(FLOW_BUILD)/final_extract.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/final_extract.log; exit 1; }
	@status=0; for corner in slow typ fast; do for mode in func shift; do \
	  BLOCK=$(BLOCK) DATABASE=$(FLOW_BUILD)/final.odb SPEF_DIR=$(FLOW_BUILD)/final_spef CORNER=$$corner MODE=$$mode \
	    REPORT=$(FLOW_BUILD)/clock_$${corner}_$${mode}.txt openroad -exit -no_init scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/clock_$${corner}_$${mode}.log 2>&1 || status=1; \
	  [ -f $(FLOW_BUILD)/clock_$${corner}_$${mode}.txt ] || { echo "clock report $$corner $$mode did not run"; status=1; }; \
	done; done; cat $(CLOCK_REPORTS) 2>/dev/null | grep -v '^corner' | grep -v '^$$' | sort -u; exit $$status

# ANTENNAS WITH THE SRAM LAYOUTS
# Sign-off's antenna check and OpenROAD's see no metal or gate inside an SRAM's abstract view. The project's own checks
# of the final layout: every SRAM input, and every input that an SRAM drives, has a diode beside it
# (scripts/check_macro_diodes.tcl), and the streamed GDS passes a copy of the kit's antenna deck in which a diode or
# driver protects a gate only from the metal level that joins it (scripts/antenna_gds.py; tens of minutes on one core).
# antenna-test runs both on small inputs.
antenna-test:
	$(PYTHON) tests/antenna/run.py --work build/antenna_test

macro-diodes: final
	DATABASE=$(FLOW_BUILD)/final.odb REPORT=$(FLOW_BUILD)/final_macro_diodes.txt openroad -exit -no_init \
	  scripts/check_macro_diodes.tcl > $(FLOW_BUILD)/final_macro_diodes.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/final_macro_diodes.log; exit 1; }
	grep '^macro diodes' $(FLOW_BUILD)/final_macro_diodes.log

antenna-gds: final
	$(PYTHON) scripts/antenna_gds.py $(FLOW_BUILD)/final.gds tpscan $(FLOW_BUILD)/antenna_gds --def $(FLOW_BUILD)/final.def

# The same two checks on the routed stage, before the repair and ECO stages: its database is written out and streamed
# as the final stage does, in a folder of its own (build/BLOCK/route_final), which leaves the flow's stages alone.
ROUTE_FINAL := $(FLOW_BUILD)/route_final
antenna-route: route
	rm -rf $(ROUTE_FINAL) && mkdir -p $(ROUTE_FINAL) && cp $(FLOW_BUILD)/route.odb $(ROUTE_FINAL)/route.odb
	BLOCK=$(BLOCK) BUILD_DIR=$(ROUTE_FINAL) FINAL_FROM=route openroad -exit -no_init flow/final.tcl \
	  > $(ROUTE_FINAL)/final.log 2>&1 || { tail -n 20 $(ROUTE_FINAL)/final.log; exit 1; }
	bash scripts/stream_gds.sh $(ROUTE_FINAL) tpscan
	DATABASE=$(ROUTE_FINAL)/final.odb REPORT=$(ROUTE_FINAL)/final_macro_diodes.txt openroad -exit -no_init \
	  scripts/check_macro_diodes.tcl > $(ROUTE_FINAL)/final_macro_diodes.log 2>&1; \
	  status=$$?; grep '^macro diodes' $(ROUTE_FINAL)/final_macro_diodes.log; \
	  $(PYTHON) scripts/antenna_gds.py $(ROUTE_FINAL)/final.gds tpscan $(ROUTE_FINAL)/antenna_gds --def $(ROUTE_FINAL)/final.def \
	  && exit $$status

# Four-state simulation of the synthesised netlist: no control output unknown after reset.
xcheck: synth
	$(MAKE) -C tests/xcheck NETLIST=$(abspath $(FLOW_BUILD))/synth.v WORK=$(abspath $(FLOW_BUILD))/xcheck

# Synthesis again with the register map, for the [[retimed]] list of the sign-off configurations: after sign-off's
# RTL match, scripts/retimed_registers.py $(FLOW_BUILD)/register_map POINTS gives each unpaired register's cause.
# The map describes the laid-out netlist only if this run's netlist is the flow's.
register-map: synth
	rm -rf $(FLOW_BUILD)/register_map && mkdir -p $(FLOW_BUILD)/register_map
	BUILD_DIR=$(FLOW_BUILD)/register_map REGISTER_MAP_RTL=$(FLOW_BUILD)/register_map/rtl.json \
	  DESIGN_FILES="$(DESIGN_FILES)" yosys -q -c flow/synth.tcl > $(FLOW_BUILD)/register_map/rtl.log 2>&1
	BUILD_DIR=$(FLOW_BUILD)/register_map REGISTER_MAP=$(FLOW_BUILD)/register_map DESIGN_FILES="$(DESIGN_FILES)" \
	  yosys -q -l $(FLOW_BUILD)/register_map/synth_full.log -c flow/synth.tcl > $(FLOW_BUILD)/register_map/synth.log 2>&1
	cmp $(FLOW_BUILD)/register_map/synth.v build/tpscan_a/synth.v

clean:
	rm -rf build/$(BLOCK)
