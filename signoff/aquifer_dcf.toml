include = "signoff/aquifer_dcf.limits.toml"
design = "design.json"
patience = 4

# build folder of the flow, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/synth/aquifer_dcf.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# scan ports in functional mode: held by the chains' ends, timed like the shot links
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["in_data[0]", "in_data[1]", "in_data[2]"]
reason = "the interface takes bits 2 to 0 of an input record as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits 31 to 28; they are reserved and read as 0"

# The extra rule sets are left out as at a release of a block of this size
[decks]
extra_rules = false
