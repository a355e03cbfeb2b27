# The supply feed points are generated from the TopMetal1 straps (make supply-sources). The
# chip's TopMetal2 straps are not drawn yet, and we assume one VDD and one VSS strap every
# 200 um, crossing every TopMetal1 strap of their net. A real grid will be no sparser.
include = ["signoff/asrc.limits.toml", "signoff/asrc.supply.toml", "signoff/asrc.common.toml"]
design = "design.json"
# DRC, LVS and the gate-level runs of a 2.4 mm2 core outlast the default time-outs.
patience = 4

[files]
synth = "build/asrc/results/1_2_yosys.v"
odb = "build/asrc/results/6_final.odb"
gds = "build/asrc/results/6_final.gds"

# The kit's standard-cell Liberty (revision 0.1.4), which the flow also maps and repairs with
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

# Density fill stripped from the final GDS must stop the density check
[[fault]]
name = "fill_stripped"
build = "python3 -c 'import klayout.db as db; f = \"build/asrc/results/6_final.gds\"; layout = db.Layout(); layout.read(f); top = layout.cell(\"asrc\"); [top.shapes(i).clear() for i in layout.layer_indexes() if layout.get_info(i).datatype == 22]; layout.write(f)'"
command = "klayout -b -r scripts/check_density.py -rd gds=build/asrc/results/6_final.gds"
says = "density figures out of the kit's ranges"
needs = ["build/asrc/results/6_final.gds"]
