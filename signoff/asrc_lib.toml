# Release 1.1: the release 1.0 layout closed by an ECO on the kit's current standard-cell
# Liberty (revision 0.1.4), which replaces the platform's copy (0.1.3) at every corner. The
# SRAM views are those of release 1.0. The ECO's results lie in $eco, and
# "-D eco=build/asrc/results" points this configuration at release 1.0's own files, which
# gives the figures before the ECO.
include = ["signoff/asrc.limits.toml", "signoff/asrc.supply.toml", "signoff/asrc.common.toml"]
design = "design.json"
# DRC, LVS and the gate-level runs of a 2.4 mm2 core outlast the default time-outs.
patience = 4

[vars]
eco = "build/asrc/lib_eco/results"

[files]
synth = "build/asrc/results/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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

# The ECO only sizes, buffers and moves the cells that it touches, and leaves the clock tree.
[frozen]
start = "build/asrc/results/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "a library update is closed on the signed-off layout of release 1.0"

# Density fill stripped from the final GDS must stop the density check
[[fault]]
name = "fill_stripped"
build = "python3 -c 'import klayout.db as db; f = \"$eco/6_final.gds\"; layout = db.Layout(); layout.read(f); top = layout.cell(\"asrc\"); [top.shapes(i).clear() for i in layout.layer_indexes() if layout.get_info(i).datatype == 22]; layout.write(f)'"
command = "klayout -b -r scripts/check_density.py -rd gds=$eco/6_final.gds"
says = "density figures out of the kit's ranges"
needs = ["$eco/6_final.gds"]

# Size of the ECO, bounded from the misses before it (run record "Library ECO", section Bounds):
# seven endpoints under the repair target, from five start registers, at the slow corner.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_moved"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 400
