include = "signoff/saltation.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/saltation.v"
def = "$layout/final/saltation.def"
gds = "$layout/final/saltation.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# Budgets that the specification states for the functional links hold in shift mode too; scan ports carry the
# budgets of the specification's scan section
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "sig_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "aln_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
