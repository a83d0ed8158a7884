ROOT     := $(abspath ../..)
NETLIST  ?= $(ROOT)/build/tpscan_a/synth.v
WORK     ?= $(ROOT)/build/bench/xcheck
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS   := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v \
            $(SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run clean

run:
	@test -f $(NETLIST) || { echo "XCHECK FAIL: netlist $(NETLIST) not found"; exit 1; }
	mkdir -p $(WORK)
	iverilog -g2012 -DFUNCTIONAL -s tpscan_xcheck_tb -o $(WORK)/xcheck.vvp \
	    tpscan_xcheck_tb.sv $(NETLIST) $(MODELS) 2> $(WORK)/compile.log || { tail -n 20 $(WORK)/compile.log; exit 1; }
	vvp -n $(WORK)/xcheck.vvp > $(WORK)/xcheck.log 2>&1; tail -n 12 $(WORK)/xcheck.log
	@grep -q '^XCHECK PASS' $(WORK)/xcheck.log

clean:
	rm -rf $(WORK)
