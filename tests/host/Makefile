ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/host
SEED  ?= 1

SOURCES := $(addprefix $(ROOT)/rtl/, \
  tps_pkg.sv tps_sync.sv tps_reset_sync.sv \
  tps_ahb_slave.sv tps_registers.sv tps_handshake_core.sv tps_host.sv) \
  $(ROOT)/tests/host/tb_host.sv

.PHONY: test pass fault lint clean

test: pass fault

$(BUILD)/obj/Vtb_host: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_host --Mdir $(BUILD)/obj -o Vtb_host $(SOURCES)

pass: $(BUILD)/obj/Vtb_host
	$(BUILD)/obj/Vtb_host +verilator+seed+$(SEED) | tee $(BUILD)/pass.log
	grep -q '^PASS' $(BUILD)/pass.log

# The same run with a flipped bit in the spectrum read data must fail
fault: $(BUILD)/obj/Vtb_host
	! $(BUILD)/obj/Vtb_host +verilator+seed+$(SEED) +fault > $(BUILD)/fault.log 2>&1
	grep -q 'FAIL' $(BUILD)/fault.log
	@echo "fault run failed as it must"

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tps_host \
	  $(filter-out %tb_host.sv %tps_reset_sync.sv, $(SOURCES))

clean:
	rm -rf $(BUILD)
