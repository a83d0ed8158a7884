BLOCK ?= tpscan_a
FLOW_BUILD := build/$(BLOCK)
OPENROAD_RUN := openroad -exit -no_init
DESIGN_JSON ?= design.json
DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

# STAGE INPUTS
# A stage reruns only when the hash of its inputs' content, chained to the stage before it, has changed.
# The clock tree's procedures are read by every stage but used only from the tree on.
FLOW_LIBRARY := $(filter-out flow/lib/clock.tcl flow/lib/scan_order.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# Revision B takes revision A's netlist and chain order, and sources revision A's block settings: the five files
# named here, which flow/tpscan_b/*.tcl source. Revision A's sign-off ECO edits are its own and not among them.
ifeq ($(BLOCK),tpscan_b)
SHARED_INPUTS := $(addprefix flow/tpscan_a/,clock.tcl floorplan.tcl power.tcl route.tcl setup.tcl) \
  flow/lib/scan_order.tcl build/tpscan_a/chains.txt
else
SHARED_INPUTS :=
endif
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# design.json also holds the bench settings, so only the files it names count; their names are in the listing.
SYNTH_INPUTS := $(DESIGN_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) $(CONSTRAINTS) flow/floorplan.tcl scripts/outline.tcl \
  flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power.tcl
PLACE_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) $(CONSTRAINTS) flow/place.tcl flow/report.tcl flow/image.tcl flow/$(BLOCK)/setup.tcl
CTS_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) flow/lib/clock.tcl $(CONSTRAINTS) flow/cts.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl
# A block may add a session of its own to the global-route stage (revision B: flow/tpscan_b/grt_chains.tcl).
GRT_CHAINS := $(wildcard flow/$(BLOCK)/grt_chains.tcl)
GRT_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) $(CONSTRAINTS) flow/grt.tcl flow/macro_diodes.tcl flow/parasitics.tcl flow/$(BLOCK)/setup.tcl \
  flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(GRT_CHAINS)
ROUTE_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) $(CONSTRAINTS) flow/route.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/route.tcl
REPAIR_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) flow/lib/clock.tcl $(CONSTRAINTS) flow/repair.tcl \
  flow/parasitics.tcl flow/extract.tcl flow/macro_diodes.tcl \
  flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl
ECO_INPUTS := $(REPAIR_INPUTS) flow/eco_measure.tcl flow/eco.tcl
FINAL_INPUTS := $(FLOW_LIBRARY) $(SHARED_INPUTS) $(CONSTRAINTS) flow/final.tcl flow/image.tcl scripts/stream_gds.sh flow/$(BLOCK)/setup.tcl

# $(call run_stage,stage,output,upstream key,inputs,command)
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@listing=$$(sha256sum $(4)) || exit 1; \
	key=$$( (cat $(3) 2>/dev/null; echo "$$listing") | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$key" = "$$(cat $(FLOW_BUILD)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(2)"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).key; \
	  start=$$(date +%s); \
	  $(5) && echo $$key > $(FLOW_BUILD)/$(1).key && echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# A failed tool run shows the end of its log.
define logged
	( $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(2).log; exit 1; } )
endef

.PHONY: synth floorplan place cts grt route repair eco eco_setup eco_fix final check-floorplan

ifeq ($(BLOCK),tpscan_b)
# Revision B's netlist is revision A's synthesis, and its chains follow revision A's placement.
synth:
	$(MAKE) BLOCK=tpscan_a FLOW_BUILD=build/tpscan_a place
	$(call run_stage,synth,$(FLOW_BUILD)/synth.v,build/tpscan_a/synth.key,build/tpscan_a/synth.v,\
	  cp build/tpscan_a/synth.v $(FLOW_BUILD)/synth.v)
else
synth:
	$(call run_stage,synth,$(FLOW_BUILD)/synth.v,/dev/null,$(SYNTH_INPUTS),\
	  $(call logged,BUILD_DIR=$(FLOW_BUILD) DESIGN_FILES="$(DESIGN_FILES)" yosys -q -c flow/synth.tcl,synth))
endif

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_BUILD)/floorplan.odb,$(FLOW_BUILD)/synth.key,$(FLOORPLAN_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/floorplan.tcl,floorplan))

place: floorplan
	$(call run_stage,place,$(FLOW_BUILD)/place.odb,$(FLOW_BUILD)/floorplan.key,$(PLACE_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/place.tcl,place) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) STAGE=place MODE=func $(OPENROAD_RUN) flow/report.tcl,place_func) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) STAGE=place MODE=shift $(OPENROAD_RUN) flow/report.tcl,place_shift) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/image.tcl,place_image) && \
	  cat $(FLOW_BUILD)/place_func_timing.txt $(FLOW_BUILD)/place_shift_timing.txt | grep '^place ')

check-floorplan: place
	@$(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) DATABASE=$(FLOW_BUILD)/place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl,check_floorplan) && \
	  grep '^floorplan' $(FLOW_BUILD)/check_floorplan.log

cts: place
	$(call run_stage,cts,$(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/place.key,$(CTS_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/cts.tcl,cts) && \
	  cat $(FLOW_BUILD)/cts_func_timing.txt $(FLOW_BUILD)/cts_shift_timing.txt | grep '^cts ')

grt: cts
	$(call run_stage,grt,$(FLOW_BUILD)/grt.odb,$(FLOW_BUILD)/cts.key,$(GRT_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/grt.tcl,grt) && \
	  $(if $(GRT_CHAINS),$(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) $(GRT_CHAINS),grt_chains) &&) \
	  grep '^grt ' $(FLOW_BUILD)/grt_func_timing.txt)

route: grt
	$(call run_stage,route,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/grt.key,$(ROUTE_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/route.tcl,route))

# Timing repair on the routed database, with its parasitics extracted as sign-off extracts them.
repair: route
	$(call run_stage,repair,$(FLOW_BUILD)/repair.odb,$(FLOW_BUILD)/route.key,$(REPAIR_INPUTS),\
	  $(call logged,DATABASE=$(FLOW_BUILD)/route.odb SPEF_DIR=$(FLOW_BUILD)/route_spef $(OPENROAD_RUN) flow/extract.tcl,route_extract) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) SPEF_DIR=$(FLOW_BUILD)/route_spef $(OPENROAD_RUN) flow/repair.tcl,repair) && \
	  grep -h '^[a-z]* func' $(FLOW_BUILD)/repair_before_func_timing.txt $(FLOW_BUILD)/repair_func_timing.txt)

# ECO on the repaired database (flow/eco_measure.tcl, flow/eco.tcl): SRAM clock taps and clock drivers mended on the routed layout,
# the edited database extracted, and the repair run again on it into the eco stage.
eco: repair
	$(call run_stage,eco,$(FLOW_BUILD)/eco.odb,$(FLOW_BUILD)/repair.key,$(ECO_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/eco_measure.tcl,eco_measure) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) $(OPENROAD_RUN) flow/eco.tcl,eco_edit) && \
	  $(call logged,DATABASE=$(FLOW_BUILD)/eco_edit.odb SPEF_DIR=$(FLOW_BUILD)/eco_edit_spef $(OPENROAD_RUN) flow/extract.tcl,eco_extract) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) REPAIR_FROM=eco_edit REPAIR_TO=eco SPEF_DIR=$(FLOW_BUILD)/eco_edit_spef $(OPENROAD_RUN) flow/repair.tcl,eco) && \
	  cat $(FLOW_BUILD)/eco_edits.txt && grep -h '^[a-z_]* func' $(FLOW_BUILD)/eco_before_func_timing.txt $(FLOW_BUILD)/eco_func_timing.txt)

# A block may add a setup ECO of its own after the ECO stage (revision B: flow/tpscan_b/eco_setup.tcl). Its session
# writes edits in flow/eco.tcl's commands; flow/eco.tcl applies them to a copy of the ECO stage's database in a folder
# of the stage's own, which is extracted and repaired by flow/repair.tcl as the ECO stage is.
ECO_SETUP := $(wildcard flow/$(BLOCK)/eco_setup.tcl)
ECO_SETUP_DIR := $(FLOW_BUILD)/eco_setup

eco_setup: eco
	$(call run_stage,eco_setup,$(FLOW_BUILD)/eco_setup.odb,$(FLOW_BUILD)/eco.key,$(ECO_INPUTS) $(ECO_SETUP),\
	  rm -rf $(ECO_SETUP_DIR) && mkdir -p $(ECO_SETUP_DIR) && cp $(FLOW_BUILD)/eco.odb $(ECO_SETUP_DIR)/repair.odb && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) EDIT_DIR=$(ECO_SETUP_DIR) $(OPENROAD_RUN) $(ECO_SETUP),eco_setup_measure) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(ECO_SETUP_DIR) $(OPENROAD_RUN) flow/eco.tcl,eco_setup_edit) && \
	  $(call logged,DATABASE=$(ECO_SETUP_DIR)/eco_edit.odb SPEF_DIR=$(ECO_SETUP_DIR)/eco_edit_spef $(OPENROAD_RUN) flow/extract.tcl,eco_setup_extract) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(ECO_SETUP_DIR) REPAIR_FROM=eco_edit REPAIR_TO=eco SPEF_DIR=$(ECO_SETUP_DIR)/eco_edit_spef $(OPENROAD_RUN) flow/repair.tcl,eco_setup_repair) && \
	  cp $(ECO_SETUP_DIR)/eco.odb $(FLOW_BUILD)/eco_setup.odb && \
	  cat $(ECO_SETUP_DIR)/eco_setup_edits.txt && \
	  sed 's/^eco_edit func/eco_setup_before func/' $(ECO_SETUP_DIR)/eco_before_func_timing.txt > $(FLOW_BUILD)/eco_setup_before_func_timing.txt && \
	  sed 's/^eco func/eco_setup func/' $(ECO_SETUP_DIR)/eco_func_timing.txt > $(FLOW_BUILD)/eco_setup_func_timing.txt && \
	  grep -h '^[a-z_]* func' $(FLOW_BUILD)/eco_setup_before_func_timing.txt $(FLOW_BUILD)/eco_setup_func_timing.txt)

# A block may close with a sign-off ECO of its own (flow/$(BLOCK)/eco_fix_edits.tcl, named by cell and net): the
# edits are applied by flow/eco.tcl to a copy of the last ECO stage's database (eco_setup where the block has that
# stage, else eco), and flow/eco_fix.tcl mends antennas, fills, saves, extracts and times it. No timing repair runs
# after the edits, so nothing changes beyond them.
ECO_FIX := $(wildcard flow/$(BLOCK)/eco_fix_edits.tcl)
ECO_FIX_FROM := $(if $(ECO_SETUP),eco_setup,eco)
ECO_FIX_DIR := $(FLOW_BUILD)/eco_fix

eco_fix: $(ECO_FIX_FROM)
	$(call run_stage,eco_fix,$(FLOW_BUILD)/eco_fix.odb,$(FLOW_BUILD)/$(ECO_FIX_FROM).key,$(ECO_INPUTS) flow/eco_fix.tcl $(ECO_FIX),\
	  rm -rf $(ECO_FIX_DIR) && mkdir -p $(ECO_FIX_DIR) && cp $(FLOW_BUILD)/$(ECO_FIX_FROM).odb $(ECO_FIX_DIR)/repair.odb && \
	  cp $(ECO_FIX) $(ECO_FIX_DIR)/eco_edits.tcl && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(ECO_FIX_DIR) $(OPENROAD_RUN) flow/eco.tcl,eco_fix_edit) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(ECO_FIX_DIR) $(OPENROAD_RUN) flow/eco_fix.tcl,eco_fix) && \
	  cp $(ECO_FIX_DIR)/eco_fix.odb $(FLOW_BUILD)/eco_fix.odb && \
	  cp $(ECO_FIX_DIR)/eco_fix_func_timing.txt $(FLOW_BUILD)/eco_fix_func_timing.txt && \
	  grep -h '^[a-z_]* func' $(FLOW_BUILD)/$(ECO_FIX_FROM)_func_timing.txt $(FLOW_BUILD)/eco_fix_func_timing.txt)

# The last ECO stage is the source of the final database; FINAL_FROM=repair or route skips stages.
FINAL_FROM ?= $(if $(ECO_FIX),eco_fix,$(if $(ECO_SETUP),eco_setup,eco))

final: $(FINAL_FROM)
	$(call run_stage,final,$(FLOW_BUILD)/final.gds,$(FLOW_BUILD)/$(FINAL_FROM).key,$(FINAL_INPUTS),\
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) FINAL_FROM=$(FINAL_FROM) $(OPENROAD_RUN) flow/final.tcl,final) && \
	  $(call logged,BLOCK=$(BLOCK) BUILD_DIR=$(FLOW_BUILD) STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/image.tcl,final_image) && \
	  $(call logged,bash scripts/stream_gds.sh $(FLOW_BUILD) tpscan,final_gds))
