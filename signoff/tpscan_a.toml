include = "signoff/tpscan_a.limits.toml"
design = "design.json"
# The DRC deck that checks the most rules took 159 minutes on revision A's fourth run and did not end within the
# default time-outs (patience 3, 180 minutes) on its sixth: every tool's time-out is multiplied by 5.
patience = 5

[files]
synth = "build/tpscan_a/synth.v"
odb = "build/tpscan_a/final.odb"
gds = "build/tpscan_a/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CORNERS
# The kit's own standard-cell Liberty, which the flow reads. Without these entries sign-off takes the flow platform's
# copy, an older release whose pin capacitances have no min-max range, so that its early paths are slower and its
# late paths faster than the kit's.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/tpscan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpscan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched on the placed design"

# Scan ports: a quarter of the chain clock's period is left to the tester on each side, in every mode.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone and treats NONSEQ and SEQ alike, as the interface description says"

# Registers that synthesis removes, so that the RTL's register has no partner in the netlist (sign-off's list of
# registers only in the RTL, on the placed revision A of the frozen netlist). What they feed is compared by the random
# runs. Each was read against the RTL:
# - the finder's table word bit 58 is loaded only with 1 and has no reset, so synthesis ties it to 1;
# - the resampler's low carry-save bits of the Horner words are always 0;
# - the CORDIC's lowest angle bits are the same whichever way each rotation turned, since a sum and a difference of
#   the same arctangents agree in their lowest bits;
# - bit 21 of the carrier loop's gain terms copies the sign of the 22-bit scaled error, and is merged with the
#   bits above it.
[[retimed]]
registers = ["fd_wr_data[58]",
             "u_capture.u_resampler.words1[*][0]", "u_capture.u_resampler.words1[*][1]",
             "u_capture.u_resampler.words1[*][2]", "u_capture.u_resampler.words1[*][3]",
             "u_capture.u_resampler.words1[*][4]",
             "u_capture.u_resampler.words2[*][0]", "u_capture.u_resampler.words2[*][1]",
             "u_capture.u_resampler.words2[*][2]", "u_capture.u_resampler.words2[*][3]",
             "u_capture.u_resampler.words2[*][4]",
             "u_capture.u_resampler.words3[*][0]", "u_capture.u_resampler.words3[*][1]",
             "u_capture.u_resampler.words3[*][2]", "u_capture.u_resampler.words3[*][3]",
             "u_capture.u_resampler.words3[*][4]",
             "u_demod.u_cordic.z[1][2]", "u_demod.u_cordic.z[3][0]", "u_demod.u_cordic.z[4][0]",
             "u_demod.u_cordic.z[5][0]",
             "u_demod.u_carrier.integral[21]", "u_demod.u_carrier.proportional[21]"]
reason = "synthesis removes registers of constant next state and merges copies of a sign bit; each is listed with its cause above"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports keep their budgets while the chains shift, so that their paths stay timed in that mode too.
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "tune_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

# CLOCK DOMAIN CROSSINGS
# Both reset inputs are asserted asynchronously and released through two stages in their own domain. In shift
# mode test_mode takes the reset pins past the synchronisers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset synchroniser, asynchronous assertion and two-stage release"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
modes = ["func"]
reason = "fabric reset synchroniser, asynchronous assertion and two-stage release"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_fab_reset.stage2"]
reason = "each domain's released reset is read by the other as link status, through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_slave.acc_req", "u_host.u_core.acc_ack", "u_host.u_registers.cmd_req", "u_host.u_core.cmd_ack", "u_host.u_core.evt_req", "u_host.u_registers.evt_ack"]
reason = "four-phase request and acknowledge of the access, command and event handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_slave.acc_addr", "u_host.u_slave.acc_we", "u_host.u_slave.acc_word", "u_host.u_slave.acc_wdata", "u_host.u_slave.acc_band", "u_host.u_slave.acc_snap_load", "u_host.u_slave.acc_snap_use"]
reason = "access fields are loaded before acc_req rises and held until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_core.acc_rdata"]
reason = "read data is loaded before acc_ack rises and held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_registers.span_first", "u_host.u_registers.span_last", "u_host.u_registers.avg_log2", "u_host.u_registers.settle", "u_host.u_registers.threshold", "u_host.u_registers.min_width", "u_host.u_registers.refine_kbd", "u_host.u_registers.loop_cfg", "u_host.u_registers.entry_first", "u_host.u_registers.entry_count", "u_host.u_registers.cma_radius", "u_host.u_registers.last_measure"]
reason = "configuration and command kind are refused writes while busy, which is set with cmd_req, so they hold while the core samples them"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.stat_entry_count", "u_sequencer.stat_frame_max", "u_sequencer.stat_demod_max", "u_host.u_core.evt_req_kind"]
reason = "statistics and event kind are final before evt_req rises, and the core stays idle until the event is taken"

# Code that no input reaches
[[coverage.exclude]]
module = "tps_ahb_slave"
text = ["default: begin"]
reason = "state_t names seven of the eight codes, the register resets to ST_RESET and is loaded only with named states"

[[coverage.exclude]]
module = "tps_handshake_core"
text = ["default: begin"]
reason = "access_state_t names six of the eight codes, and access_state is reset to AC_IDLE and loaded only with named states"

[[coverage.exclude]]
module = "tps_finder"
text = ["default: state <= IDLE;"]
reason = "state_t names fifteen of the sixteen codes, and state is reset to IDLE and loaded only with named states"

[[coverage.exclude]]
module = "tps_sequencer"
text = ["default: phase <= IDLE;", "default: fill <= F_IDLE;"]
reason = "phase and fill are reset to IDLE and F_IDLE and loaded only with named states, so their unnamed codes never occur"

[[coverage.exclude]]
module = "tps_fft_twiddle"
text = ["default: quarter_cosine = 15'd0;"]
reason = "both table addresses are folded into 0 to 256 before the lookup, so no other index reaches the table"

[[coverage.exclude]]
module = "tps_window"
text = ["default: quarter_cosine = 16'd0;"]
reason = "the sample index is folded into 0 to 256 before the lookup, so no other index reaches the table"

[[coverage.exclude]]
module = "tps_sequencer"
text = ["assign avg_log2 = (cfg.avg_log2 > 3'd4)"]
reason = "tps_registers already limits cfg.avg_log2 to 4, so SPAN_CFG codes 5 to 7 arrive here as 4"

[[coverage.exclude]]
module = "tps_fft"
text = ["assign avg_used = (spec_avg_log2 > 3'd4)"]
reason = "spec_avg_log2 comes from the sequencer, which passes the value that tps_registers has limited to 4"

[[coverage.exclude]]
module = "tps_stitch"
text = ["shift <= (spec_avg_log2 > 3'd4)"]
reason = "spec_avg_log2 comes from the sequencer, which passes the value that tps_registers has limited to 4"

[[coverage.exclude]]
module = "tps_sequencer"
text = ["if (demod_cycles != 16'hffff) begin"]
reason = "every buffer half takes 4,136 cycles from dem_start to dem_done, so the count never reaches 0xFFFF"

[[coverage.exclude]]
module = "tps_band_stream"
text = ["if (band_gnt) begin"]
reason = "the finder reads the band only after the last span is stitched and ranks above the host, so its request is granted in the cycle it is made"
