ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/spectrum
PYTHON  ?= python3
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL     := $(addprefix $(ROOT)/rtl/,tps_window.sv tps_fft.sv tps_fft_twiddle.sv tps_power.sv tps_stitch.sv tps_sram_2p512x32.sv)
MODELS  := $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM     := $(BUILD)/obj/Vtb_spectrum
CASES   := span1 span16 span16_slow aligned refine refine_entries

.PHONY: all negative clean
.SECONDARY:

all: $(CASES:%=$(BUILD)/%.pass) negative

$(SIM): $(RTL) tb_spectrum.sv tb_spectrum.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -O2 --Mdir $(BUILD)/obj --top-module tb_spectrum \
	  tb_spectrum.sv $(RTL) $(MODELS) tb_spectrum.cpp

$(BUILD)/%.case: golden.py $(ROOT)/model/capture.py $(ROOT)/tests/control/test_capture.py
	mkdir -p $(BUILD)
	$(PYTHON) golden.py $* $@

# Spectrum jobs are checked again from the frame starts that the bench saw
$(BUILD)/%.pass: $(BUILD)/%.case $(SIM)
	rm -f $@
	$(SIM) $< +result=$(BUILD)/$*.result $(if $(filter span1,$*),+grant=400) > $(BUILD)/$*.log; status=$$?; cat $(BUILD)/$*.log; test $$status -eq 0
	$(if $(filter refine%,$*),,$(PYTHON) golden.py $* --verify $(BUILD)/$*.result)
	touch $@

# A corrupted expectation must make the test fail
negative: $(SIM) $(BUILD)/aligned.pass
	$(PYTHON) golden.py span1 $(BUILD)/span1_corrupt.case --corrupt
	$(PYTHON) golden.py refine $(BUILD)/refine_corrupt.case --corrupt
	! $(SIM) $(BUILD)/span1_corrupt.case > $(BUILD)/span1_corrupt.log
	! $(SIM) $(BUILD)/refine_corrupt.case > $(BUILD)/refine_corrupt.log
	grep -q "band word" $(BUILD)/span1_corrupt.log
	grep -q "peak bin" $(BUILD)/refine_corrupt.log
	grep -q "FFT bin 300" $(BUILD)/refine_corrupt.log
	! $(PYTHON) golden.py aligned --verify $(BUILD)/aligned.result --shift 512 > $(BUILD)/aligned_shift.log
	grep -q "band words differ" $(BUILD)/aligned_shift.log
	@echo "negative checks fail as they should"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.case $(BUILD)/*.pass $(BUILD)/*.log $(BUILD)/*.result
