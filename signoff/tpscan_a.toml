include = "signoff/tpscan_a.limits.toml"
design = "design.json"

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
