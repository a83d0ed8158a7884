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
