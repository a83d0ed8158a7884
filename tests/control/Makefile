ROOT    := $(abspath ../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/control
PYTHON  ?= python3
VFLAGS  := --binary -j 4 --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-INITIALDLY

CAPTURE_RTL   := $(addprefix $(RTL)/,tps_pkg.sv tps_capture.sv tps_cic.sv tps_mixer.sv tps_resampler.sv tps_squarer.sv tps_sine_table.sv)
FINDER_RTL    := $(addprefix $(RTL)/,tps_finder.sv tps_band_stream.sv)
SEQUENCER_RTL := $(addprefix $(RTL)/,tps_pkg.sv tps_sequencer.sv tps_divider.sv tps_multiplier.sv tps_intake.sv) $(FINDER_RTL)

export CONTROL_BUILD := $(BUILD)

.PHONY: all capture finder sequencer refinement clean

all: capture finder sequencer refinement

capture: $(BUILD)/capture/Vtb_capture
	$(PYTHON) test_capture.py

finder: $(BUILD)/finder/Vtb_finder
	$(PYTHON) test_finder.py

sequencer: $(BUILD)/sequencer/Vtb_sequencer
	$(PYTHON) test_sequencer.py

# Model only, about four minutes each
refinement:
	OMP_NUM_THREADS=1 $(PYTHON) test_refinement.py
	OMP_NUM_THREADS=1 $(PYTHON) test_refinement.py --exact

$(BUILD)/capture/Vtb_capture: tb_capture.sv $(CAPTURE_RTL)
	mkdir -p $(BUILD)/capture
	verilator $(VFLAGS) --top-module tb_capture --Mdir $(BUILD)/capture $(CAPTURE_RTL) tb_capture.sv

$(BUILD)/finder/Vtb_finder: tb_finder.sv $(FINDER_RTL)
	mkdir -p $(BUILD)/finder
	verilator $(VFLAGS) --top-module tb_finder --Mdir $(BUILD)/finder $(FINDER_RTL) tb_finder.sv

$(BUILD)/sequencer/Vtb_sequencer: tb_sequencer.sv $(SEQUENCER_RTL)
	mkdir -p $(BUILD)/sequencer
	verilator $(VFLAGS) --top-module tb_sequencer --Mdir $(BUILD)/sequencer $(SEQUENCER_RTL) tb_sequencer.sv

clean:
	rm -rf $(BUILD)/capture $(BUILD)/finder $(BUILD)/sequencer
