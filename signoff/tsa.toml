include = "signoff/tsa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tsa.v"
def = "build/flow/final/tsa.def"
gds = "build/flow/final/tsa.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
