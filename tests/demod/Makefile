REPO := $(abspath ../..)
BUILD := $(REPO)/build/demod
TAPS ?= $(shell sed -n 's/^ *localparam int EQ_TAPS = \([0-9]*\);.*/\1/p' $(REPO)/rtl/tps_pkg.sv)
ifeq ($(TAPS),)
$(error no EQ_TAPS in $(REPO)/rtl/tps_pkg.sv)
endif
VECTORS := $(BUILD)/vectors_$(TAPS)
OBJ := $(BUILD)/obj_$(TAPS)
PYTHON ?= python3
SOURCES := $(REPO)/rtl/tps_pkg.sv $(REPO)/rtl/tps_gardner.sv $(REPO)/rtl/tps_equalizer.sv \
           $(REPO)/rtl/tps_cordic.sv $(REPO)/rtl/tps_carrier.sv $(REPO)/rtl/tps_mer.sv $(REPO)/rtl/tps_demod.sv

.PHONY: all test vectors clean

all: test

$(OBJ)/Vtb_demod: $(SOURCES) tb_demod.sv
	mkdir -p $(BUILD)
	verilator --binary -j 4 --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-INITIALDLY \
	  --top-module tb_demod -GTAPS=$(TAPS) -Mdir $(OBJ) $(SOURCES) tb_demod.sv > $(BUILD)/verilator_$(TAPS).log 2>&1 \
	  || (cat $(BUILD)/verilator_$(TAPS).log; exit 1)

vectors: $(VECTORS)/cases.txt

$(VECTORS)/cases.txt: gen_vectors.py $(REPO)/model/demod.py
	$(PYTHON) gen_vectors.py --out $(VECTORS) --taps $(TAPS)

# Every case must print PASS, and a listed miss (listed.txt, each with its pending row) LISTED; a missing case or
# simulator error fails the target.
test: $(OBJ)/Vtb_demod $(VECTORS)/cases.txt
	@cases=$$(cat $(VECTORS)/cases.txt); test -n "$$cases" || exit 1; test -f $(VECTORS)/listed.txt || exit 1; \
	failed=0; \
	for name in $$cases; do \
	  listed=$$(awk -v case=$$name '$$1 == case { print "+listed" }' $(VECTORS)/listed.txt); \
	  $(OBJ)/Vtb_demod +case=$$name +dir=$(VECTORS) $$listed > $(BUILD)/$${name}_$(TAPS).log 2>&1; \
	  grep -h "PASS\|FAIL\|MISS\|LISTED\|FIGURE" $(BUILD)/$${name}_$(TAPS).log; \
	  grep -q "^PASS\|^LISTED" $(BUILD)/$${name}_$(TAPS).log || failed=1; \
	done; \
	awk '{ print "listed miss " $$1 " (pending " $$2 ")" }' $(VECTORS)/listed.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/vectors_*
