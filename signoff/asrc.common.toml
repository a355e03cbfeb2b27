# Ports, macros, modes, crossings, scan and floorplan faults of asrc, shared by the
# configurations of release 1.0 (asrc.toml) and of the library ECO (asrc_lib.toml)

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The kit's density deck is the chip's rule set: its TM2.c asks for TopMetal2, which the chip
# draws. The block's own layers are filled and measured by scripts/check_density.py instead.
[decks]
density = false

# A macro turned over in the floorplan script must stop the floorplan check
[[fault]]
name = "macro_turned"
build = "sed -i '/u_coef.u_ram_odd.u_macro/s/-orientation MX/-orientation R0/' build/asrc/floorplan/floorplan.tcl"
command = "make check-floorplan CHECK_AFTER="
says = "placed R0, its pins need MX to face north"
needs = ["build/asrc/results/2_floorplan.odb", "build/asrc/results/3_place.odb"]

# Lanes swapped in the region plan must stop the floorplan check
[[fault]]
name = "lanes_swapped"
build = "sed -i 's#\"u_lane0/\"#\"u_laneX/\"#; s#\"u_lane1/\"#\"u_lane0/\"#; s#\"u_laneX/\"#\"u_lane1/\"#' build/asrc/floorplan/floorplan.json"
command = "make check-floorplan CHECK_AFTER="
says = "of its cell area inside region lane0"
needs = ["build/asrc/results/2_floorplan.odb", "build/asrc/results/3_place.odb", "build/asrc/floorplan/floorplan.json"]

# A supply feed point moved off its strap must stop the floorplan check
[[fault]]
name = "supply_source_moved"
build = '''sed -i '0,/"TopMetal1", [0-9.]*, 200.0/s//"TopMetal1", 1.0, 200.0/' signoff/asrc.supply.toml'''
command = "make check-floorplan CHECK_AFTER="
says = "differs from the straps"
needs = ["build/asrc/results/2_floorplan.odb", "build/asrc/results/3_place.odb"]

# The decimation clock gate moved back to the upper channel must stop the floorplan check
[[fault]]
name = "decimation_gate_upper"
build = """printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "build/asrc/results/3_place.odb")' 'block = db.getChip().getBlock()' 'box = block.findRegion("coef").getBoundaries()[0]' 'block.findInst("u_coef/u_cg_decim.u_gate").setLocation((box.xMin() + box.xMax()) // 2, box.yMin())' 'odb.write_db(db, "build/asrc/results/3_place.odb")' > build/move_gate.py && openroad -python -no_init -no_splash -exit build/move_gate.py"""
command = "make check-floorplan CHECK_AFTER="
says = "is outside region seq"
needs = ["build/asrc/results/2_floorplan.odb", "build/asrc/results/3_place.odb", "build/asrc/floorplan/floorplan.json"]

# A die grown to the old 4:1 margins, 6.72 um wider and 15.96 um lower, must stop the floorplan check
[[fault]]
name = "die_off_frozen"
build = """printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "build/asrc/results/2_floorplan.odb")' 'block = db.getChip().getBlock()' 'block.setDieArea(odb.Rect(0, 0, 3141600, 785400))' 'odb.write_db(db, "build/asrc/results/2_floorplan.odb")' > build/grow_die.py && openroad -python -no_init -no_splash -exit build/grow_die.py"""
command = "make check-floorplan CHECK_AFTER="
says = "is not the frozen 3134.88 x 801.36 um"
needs = ["build/asrc/results/2_floorplan.odb", "build/asrc/results/3_place.odb"]
