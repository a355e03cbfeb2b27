# Shapes on TopMetal2 and TopVia2 anywhere in the GDS hierarchy, which must be none
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
found = 0
for number, name in ((134, "TopMetal2"), (133, "TopVia2")):
    for datatype in range(64):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            print(f"{name} {number}/{datatype}: {count} shapes")
            found += count
if found:
    print(f"FAIL: {found} shapes on TopMetal2 or TopVia2 in {gds}")
    sys.exit(1)
print(f"ok: nothing on TopMetal2 or TopVia2 in {gds}")
