include = "signoff/asrc.limits.toml"
design = "design.json"

[files]
synth = "build/asrc/results/1_synth.v"
odb = "build/asrc/results/6_final.odb"
gds = "build/asrc/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/asrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/asrc_shift.sdc"]

# fs_in and fs_out are unrelated to clk and pass two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["fs_in", "fs_out"]
reason = "frame syncs from the receiver bank and the house clock, asynchronous to clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
