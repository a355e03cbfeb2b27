# Writes the fill boxes of the block's GDS (datatype 22) as text, one box a line in microns
# klayout -b -r scripts/fill_boxes.py -rd gds=FILE -rd out=FILE [-rd top=CELL]

import sys

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


arguments = globals()
for name in ("gds", "out"):
    if name not in arguments:
        fail(f"no {name}, give -rd {name}=FILE")
top_name = arguments.get("top", "asrc")

layout = pya.Layout()
layout.read(arguments["gds"])
top = layout.cell(top_name)
if top is None:
    fail(f"{arguments['gds']} has no cell {top_name}")

# GDS layer numbers of the routing layers that carry metal fill
FILL = 22
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

counts = {}
with open(arguments["out"], "w") as out:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_box():
                fail(f"fill shape on {name} is not a box: {shape}")
            box = shape.dbox
            out.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
            counts[name] += 1
total = sum(counts.values())
print(" ".join(f"{name} {count}" for name, count in counts.items()))
if total == 0:
    fail("the GDS holds no metal fill")
print(f"PASS: {total} fill boxes written")
