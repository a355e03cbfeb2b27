# Counts TopMetal2 shapes in the block's GDS, which must hold none
# klayout -b -r scripts/top_metal2.py [-rd gds=FILE] [-rd top=CELL] [-rd lyp=FILE]

import os
import re
import sys
from pathlib import Path

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


arguments = globals()
gds = Path(arguments.get("gds", "build/asrc/results/6_final.gds"))
top_name = arguments.get("top", "asrc")
lyp = Path(arguments.get("lyp", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")))

# TopMetal2 purposes from the kit's layer properties
if not lyp.is_file():
    fail(f"missing layer properties {lyp}")
purposes = {}
for name, source in re.findall(r"<name>(TopMetal2\.\w+)</name>\s*<source>([^<]*)</source>", lyp.read_text()):
    match = re.match(r"(\d+)/(\d+)", source)
    if not match:
        fail(f"unread layer source {source!r} of {name} in {lyp}")
    purposes[(int(match.group(1)), int(match.group(2)))] = name
if not purposes:
    fail(f"{lyp} names no TopMetal2 layer")
print("TopMetal2 layers: " + ", ".join(f"{name} {layer}/{datatype}" for (layer, datatype), name in sorted(purposes.items())))

# Layout
if not gds.is_file():
    fail(f"missing GDS {gds}")
layout = pya.Layout()
layout.read(str(gds))
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} has no cell {top_name}")
print(f"{gds}: top cell {top_name}, {layout.cells()} cells, {layout.layers()} layers")

# Shapes through the whole hierarchy, each placement counted
total = 0
present = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = purposes.get((info.layer, info.datatype))
    if name is None:
        continue
    present += 1
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        if count == 1:
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            print(f"first {name} shape in cell {layout.cell(shapes.cell_index()).name} at {box} um")
        shapes.next()
    print(f"{name} ({info.layer}/{info.datatype}): {count} shapes")
    total += count

if not present:
    print("the layout has no TopMetal2 layer")
if total:
    fail(f"{total} shapes on TopMetal2, which belongs to the chip")
print("PASS: no shape on TopMetal2 in the top cell or below it")
