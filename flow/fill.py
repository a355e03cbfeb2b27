# Density fill in the top cell of the streamed GDS
# klayout -b -r flow/fill.py -rd gds=FILE -rd layer=NAME -rd strip=I/N -rd out=PART [-rd keepout=FILE] [-rd top=CELL]
# klayout -b -r flow/fill.py -rd gds=FILE -rd parts="PART ..." [-rd out=FILE] [-rd top=CELL]

import sys
import time

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


arguments = globals()
if "gds" not in arguments:
    fail("no input, give -rd gds=FILE")
source = arguments["gds"]
target = arguments.get("out", source)
top_name = arguments.get("top", "asrc")
started = time.time()

layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    fail(f"{source} has no cell {top_name}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def shapes(number, *datatypes, near=None):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            if near is None:
                region.insert(top.begin_shapes_rec(index))
            else:
                region.insert(top.begin_shapes_rec_touching(index, near))
    return region


def area_pct(region, whole):
    return 100.0 * region.area() / whole


# Outlines
# Fill from an earlier run is dropped first, so that the script can run again on its own output.
FILL = 22
for number in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    index = layout.find_layer(number, FILL)
    if index is not None:
        top.shapes(index).clear()

die = pya.Region(top.bbox())
die_area = die.area()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    outline = pya.Region(instance.bbox())
    if instance.cell.bbox().width() * dbu > 100.0:
        macros += outline
    else:
        cells += outline
macros.merge()
cells.merge()
print(f"die {top.dbbox()}, {layout.cells()} cells, macros cover {area_pct(macros, die_area):.1f}%")


# Fill in boxes of a given size and spacing, tried again with the smaller box where the larger
# does not fit. KLayout fits the boxes into each piece of the allowed area on its own.
# Growing the free area by half a spacing closes gaps in it that are narrower than a spacing,
# such as the room kept clear over a wire, so boxes that reach into the kept room are dropped.
def fill_boxes(allowed, layer, sizes, kept=pya.Region()):
    scratch = layout.create_cell("fill_scratch")
    placed = pya.Region()
    patterns = []
    for width, height, space in sizes:
        pattern = layout.create_cell(f"fill_{layer}_{width}_{height}")
        patterns.append(pattern.cell_index())
        pattern.shapes(layer).insert(pya.Box(um(space / 2), um(space / 2), um(space / 2 + width), um(space / 2 + height)))
        footprint = pya.Box(0, 0, um(width + space), um(height + space))
        free = (allowed - placed.sized(um(space))).sized(um(space / 2))
        scratch.fill_region(free, pattern.cell_index(), footprint, None)
        placed = pya.Region()
        placed.insert(scratch.begin_shapes_rec(layer))
        placed = placed.not_overlapping(kept)
        scratch.shapes(layer).clear()
        scratch.shapes(layer).insert(placed)
        for instance in list(scratch.each_inst()):
            instance.delete()
    top.shapes(layer).insert(placed)
    layout.delete_cell(scratch.cell_index())
    for index in patterns:
        layout.delete_cell(index)
    return placed


# Layers
# Each layer is filled in strips, by runs side by side, and a last run merges the parts into
# the top cell. An entry gives the GDS layer, the space kept from the layer's own shapes and
# the die edge, and the boxes as width, height and spacing in um, largest first.
# Activ goes only outside the rows and the macros, 1.3 um from a cell outline. The outline
# stands in for the wells and gates inside it and already holds the 0.24 um by which NWell
# overhangs it, so the fill keeps the 1.0 um from a well edge and 1.1 um from poly that the
# rules ask. GatPoly needs no fill, as the cells give 22% against a minimum of 15%.
# Metal fill keeps 0.6 um from the wires on Metal1, over the rules' 0.42 um. Metal2 and Metal3
# are routed densest and get only the 0.42 um, or they stay under 35% once the fill also
# keeps clear of the wires with little slack (below). Metal4 and
# Metal5 have room to spare, so their fill keeps 1.0 um and uses smaller boxes, which takes
# them to about 40% rather than 50% and cuts the capacitance that fill adds to the long nets
# up there. Metal1 to Metal4 stay off the SRAMs, whose own layout is dense already, and Metal5
# crosses them between the macro grid's straps. TopMetal1 fill keeps 3 um from the straps.
LAYERS = {
    "Activ": (1, 1.5, [(4.8, 4.8, 0.5), (1.6, 1.6, 0.5)]),
    "Metal1": (8, 0.6, [(2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal2": (10, 0.42, [(3.0, 3.0, 0.42), (1.0, 1.0, 0.42)]),
    "Metal3": (30, 0.42, [(3.0, 3.0, 0.42), (1.0, 1.0, 0.42)]),
    "Metal4": (50, 1.0, [(2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal5": (67, 1.0, [(2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "TopMetal1": (126, 3.0, [(8.0, 8.0, 6.0)]),
}


# A strip of the die, for one of several runs side by side. Its fill keeps half a spacing from
# the strip's inner edges, so that the fill of two strips keeps the full spacing.
# Wires that cannot afford the fill's capacitance (flow/fill_keepout.tcl) keep it off their own
# layer by KEEPOUT_SAME and off the layers above and below by KEEPOUT_ADJACENT, in um. Clock
# wires also keep it off the layers two above and two below, since fill there still added 4%
# to the clock nets of closure 1.
KEEPOUT_SAME = 1.0
KEEPOUT_ADJACENT = 0.6
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_keepout(path):
    wires = {(name, kind): pya.Region() for name in ROUTING for kind in ("clock", "signal")}
    with open(path) as keepout:
        for line in keepout:
            fields = line.split()
            if len(fields) != 6 or (fields[0], fields[5]) not in wires:
                fail(f"unread line in {path}: {line.strip()}")
            left, bottom, right, top_edge = (um(float(value)) for value in fields[1:5])
            wires[(fields[0], fields[5])].insert(pya.Box(left, bottom, right, top_edge))
    if not any(region.count() for region in wires.values()):
        fail(f"{path} holds no wires")
    return wires


keepout_wires = read_keepout(arguments["keepout"]) if arguments.get("keepout") else None


def keepout_area(name):
    area = pya.Region()
    if keepout_wires is None or name not in ROUTING:
        return area
    index = ROUTING.index(name)
    for other in range(max(index - 2, 0), min(index + 3, len(ROUTING))):
        for kind in ("clock", "signal"):
            wires = keepout_wires[(ROUTING[other], kind)]
            if other == index:
                area += wires.sized(um(KEEPOUT_SAME))
            elif abs(other - index) == 1 or kind == "clock":
                area += wires.sized(um(KEEPOUT_ADJACENT))
    return area


def allowed_area(name, strip, strips):
    number, space, sizes = LAYERS[name]
    box = top.bbox()
    gap = um(max(size[2] for size in sizes) / 2)
    left = box.left + box.width() * strip // strips
    right = box.left + box.width() * (strip + 1) // strips
    left = left - left % 5
    right = right - right % 5
    part = pya.Box(left + (gap if strip else 0), box.bottom, right - (gap if strip < strips - 1 else 0), box.top)
    near = part.enlarged(um(space), um(space))
    drawn = shapes(number, 0, 2, near=near)
    allowed = (die.sized(-um(space)) & pya.Region(part)) - drawn.sized(um(space))
    if name == "Activ":
        allowed -= (cells & pya.Region(near)).sized(um(1.3)) + macros.sized(um(space))
    elif name not in ("Metal5", "TopMetal1"):
        allowed -= macros.sized(um(space))
    allowed -= keepout_area(name) & pya.Region(near)
    return allowed


def write(cell_layout, path):
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    cell_layout.write(path, options)


# One layer, written as a part
if "layer" in arguments:
    name = arguments["layer"]
    if target == source:
        fail("a layer's fill goes to a part of its own, give -rd out=PART")
    if name not in LAYERS:
        fail(f"no fill for layer {name}, only for {', '.join(LAYERS)}")
    strip, strips = (int(value) for value in arguments.get("strip", "0/1").split("/"))
    number, _, sizes = LAYERS[name]
    fill = fill_boxes(allowed_area(name, strip, strips), layout.layer(number, FILL), sizes, keepout_area(name))
    # fill_region keeps the boxes on the database grid only, so the 5 nm grid is checked here.
    off_grid = [box for box in fill.each() if any(value % 5 for value in (box.bbox().left, box.bbox().bottom,
                                                                          box.bbox().right, box.bbox().top))]
    if off_grid:
        fail(f"{len(off_grid)} {name} fill boxes off the 5 nm grid, the first at {off_grid[0].bbox()}")
    part = pya.Layout()
    part.dbu = dbu
    part.create_cell(top_name).shapes(part.layer(number, FILL)).insert(fill)
    write(part, target)
    print(f"{name} strip {strip + 1} of {strips} filled in {time.time() - started:.0f} s, {fill.count()} boxes")
    sys.exit(0)

# Parts merged into the top cell
parts = arguments.get("parts", "").split()
if not parts:
    fail("give -rd layer=NAME for one layer or -rd parts=FILES to merge them")
for path in parts:
    part = pya.Layout()
    part.read(path)
    cell = part.cell(top_name)
    if cell is None or abs(part.dbu - dbu) > 1e-9:
        fail(f"{path} is no fill part of {top_name}")
    for index in part.layer_indexes():
        info = part.get_info(index)
        if info.datatype != FILL or info.layer == 134:
            fail(f"{path} holds {info.layer}/{info.datatype}, which is no fill layer of ours")
        top.shapes(layout.layer(info.layer, FILL)).insert(cell.shapes(index))
        print(f"{path}: {cell.shapes(index).size()} shapes on {info.layer}/{FILL}")

write(layout, target)
print(f"filled {target} in {time.time() - started:.0f} s")
