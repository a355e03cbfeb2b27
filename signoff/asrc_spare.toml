# Release 1.3: spare-cell islands added by an ECO to release 1.2's signed-off layout, on the
# kit's standard-cell Liberty (revision 0.1.4) at every corner, as release 1.2. The ECO's
# results lie in $spare.
include = ["signoff/asrc.limits.toml", "signoff/asrc.supply.toml", "signoff/asrc.common.toml"]
design = "design.json"
# DRC, LVS and the gate-level runs of a 2.4 mm2 core outlast the default time-outs.
patience = 4

[vars]
spare = "build/asrc/spare_eco/results"

[files]
synth = "build/asrc/results/1_2_yosys.v"
odb = "$spare/6_final.odb"
gds = "$spare/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The ECO adds the islands in free sites and routes their ties: logic, pins, outline and the
# clock tree of release 1.2 stay as they are.
[frozen]
start = "build/asrc/lib_eco/results/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare gates, registers and their tie cells are added for later metal-only changes, with inputs tied and outputs open"

# Density fill stripped from the final GDS must stop the density check
[[fault]]
name = "fill_stripped"
build = "python3 -c 'import klayout.db as db; f = \"$spare/6_final.gds\"; layout = db.Layout(); layout.read(f); top = layout.cell(\"asrc\"); [top.shapes(i).clear() for i in layout.layer_indexes() if layout.get_info(i).datatype == 22]; layout.write(f)'"
command = "klayout -b -r scripts/check_density.py -rd gds=$spare/6_final.gds"
says = "density figures out of the kit's ranges"
needs = ["$spare/6_final.gds"]

# One island taken out of the final database must stop the spare check. The spares and their
# tie nets are marked do-not-touch, which the fault first clears.
[[fault]]
name = "spare_island_removed"
build = """printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "$spare/6_final.odb")' 'block = db.getChip().getBlock()' 'doomed = [inst for inst in block.getInsts() if inst.getName().startswith("spare_coef_10_")]' '[inst.setDoNotTouch(False) for inst in doomed]' '[net.setDoNotTouch(False) for net in block.getNets() if net.getName().startswith("spare_coef_10_")]' '[odb.dbInst_destroy(inst) for inst in doomed]' 'odb.write_db(db, "$spare/6_final.odb")' > build/remove_island.py && openroad -python -no_init -no_splash -exit build/remove_island.py"""
command = "openroad -python -no_init -no_splash -exit scripts/check_spares.py --odb $spare/6_final.odb --plan build/asrc/spare_eco/islands.json"
says = "island spare_coef_10 is missing"
needs = ["$spare/6_final.odb", "build/asrc/spare_eco/islands.json"]

# A spare input cut from its tie cell must stop the spare check
[[fault]]
name = "spare_input_floating"
build = """printf '%s\n' 'import odb' 'db = odb.dbDatabase.create()' 'odb.read_db(db, "$spare/6_final.odb")' 'block = db.getChip().getBlock()' 'pin = block.findInst("spare_lane1_31_nand2_0").findITerm("B")' 'pin.getInst().setDoNotTouch(False)' 'pin.getNet().setDoNotTouch(False)' 'pin.disconnect()' 'odb.write_db(db, "$spare/6_final.odb")' > build/float_input.py && openroad -python -no_init -no_splash -exit build/float_input.py"""
command = "openroad -python -no_init -no_splash -exit scripts/check_spares.py --odb $spare/6_final.odb --plan build/asrc/spare_eco/islands.json"
says = "spare_lane1_31_nand2_0/B is not tied"
needs = ["$spare/6_final.odb", "build/asrc/spare_eco/islands.json"]

# Size of the ECO, derived from the island count (plan, section Spare cells): 34 islands of
# 17 spares and 6 tie cells add 782 cells and move, resize or remove none. 204 tie nets are
# new, at most 207 clock nets are routed again whole, and at most one neighbour net is
# rerouted for each tie net.
[[goal]]
figure = "cells_added"
max = 782

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 615
