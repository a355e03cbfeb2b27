include = "signoff/asrc.limits.toml"
design = "design.json"

[files]
synth = "build/asrc/results/1_synth.v"
odb = "build/asrc/results/6_final.odb"
gds = "build/asrc/results/6_final.gds"

# Ports beyond the specification's budgets. The receiver bank and the output
# port block abut the block: inputs are driven by sg13g2_buf_4 (clk by
# sg13g2_buf_8), and each output drives 10 fF (one buffer input and a short
# wire). Scan ports keep 40% of the period in both modes, and the stream
# ports keep their functional budgets in shift mode.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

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
