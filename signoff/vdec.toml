# vdec sign-off configuration
include = "signoff/vdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vdec/synth.v"
odb = "build/vdec/final.odb"
gds = "build/vdec/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/vdec_func.sdc"]

# scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/vdec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"
