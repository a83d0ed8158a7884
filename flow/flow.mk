BLOCK ?= tpscan_a
FLOW_BUILD := build/$(BLOCK)
OPENROAD_RUN := openroad -exit -no_init -threads 4
DESIGN_JSON ?= design.json
DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

# STAGE INPUTS
# A stage reruns only when the hash of its inputs' content, chained to the stage before it, has changed.
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_LIBRARY) $(CONSTRAINTS) flow/floorplan.tcl scripts/outline.tcl \
  flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power.tcl
PLACE_INPUTS := $(FLOW_LIBRARY) $(CONSTRAINTS) flow/place.tcl flow/report.tcl flow/image.tcl flow/$(BLOCK)/setup.tcl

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

.PHONY: synth floorplan place check-floorplan

synth:
	$(call run_stage,synth,$(FLOW_BUILD)/synth.v,/dev/null,$(SYNTH_INPUTS),\
	  $(call logged,BUILD_DIR=$(FLOW_BUILD) DESIGN_FILES="$(DESIGN_FILES)" yosys -q -c flow/synth.tcl,synth))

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
