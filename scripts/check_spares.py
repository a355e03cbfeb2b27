# Spare-cell islands of the final layout against their plan
# openroad -python -no_init -no_splash -exit scripts/check_spares.py --odb FILE --plan FILE [--table FILE]

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--plan", required=True, help="islands written by flow/spare_plan.py")
parser.add_argument("--table", help="rst table of the islands for the integration notes")
arguments = parser.parse_args()

import json  # noqa: E402

with open(arguments.plan) as handle:
    plan = json.load(handle)
prefix = plan["prefix"]
bound = plan["distance_bound_um"]
tie_fanout = plan["tie_fanout"]
tie_high_pins = set(plan["tie_high_pins"])
TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
AREA_SHARE = (1.0, 2.0)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)
    print(f"finding: {message}")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def pin_xy(iterm):
    valid, x, y = iterm.getAvgXY()
    if not valid:
        return centre(iterm.getInst().getBBox())
    return (x / units, y / units)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def loads(net):
    count = sum(1 for iterm in net.getITerms()
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != "sg13g2_antennanp")
    return count + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Keep-outs: channel mouths, blockages and macro halos
keepouts = [("channel mouth", box) for box in plan["mouths"]]
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append(("blockage", [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]))
halo = plan["halo_um"]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((f"halo of {inst.getName()}", [box.xMin() / units - halo, box.yMin() / units - halo,
                                                       box.xMax() / units + halo, box.yMax() / units + halo]))

# Islands and their mix
spares = {}
planned = set()
kind_of = {}
for island in plan["islands"]:
    cells = {}
    for cell in island["cells"]:
        planned.add(cell["name"])
        kind_of[cell["name"]] = cell["kind"]
        inst = block.findInst(cell["name"])
        if inst is None:
            continue
        if inst.getMaster().getName() != cell["master"]:
            fail(f"{cell['name']} is {inst.getMaster().getName()}, planned {cell['master']}")
        cells[cell["name"]] = inst
    missing = len(island["cells"]) - len(cells)
    if missing == len(island["cells"]):
        fail(f"island {island['name']} is missing")
    elif missing:
        fail(f"island {island['name']} lacks {missing} of its {len(island['cells'])} cells")
    spares[island["name"]] = (island, cells)

# Every cell with the prefix belongs to an island, as a planned spare or as one of its tie cells
islands_by_length = sorted(spares, key=len, reverse=True)
ties = {name: [] for name in spares}
cell_area = 0.0
spare_area = 0.0
fill_masters = ("sg13g2_fill_", "sg13g2_decap_")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(fill_masters):
        continue
    area = master.getWidth() * master.getHeight() / units / units
    cell_area += area
    name = inst.getName()
    if not name.startswith(prefix):
        continue
    spare_area += area
    island = next((island for island in islands_by_length if name.startswith(island + "_")), None)
    if island is None:
        fail(f"{name} has the spare prefix but belongs to no island")
    elif name not in planned:
        if master.getName() in TIE_MASTERS:
            ties[island].append(inst)
        else:
            fail(f"{name} is not in the plan of {island}")

# Places
for island_name, (island, cells) in spares.items():
    for inst in list(cells.values()) + ties[island_name]:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            fail(f"{inst.getName()} is not placed")
            continue
        point = centre(inst.getBBox())
        if not inside(point, island["box"]):
            fail(f"{inst.getName()} at ({point[0]:.1f}, {point[1]:.1f}) is outside region {island['region']}")
        for what, box in keepouts:
            if inside(point, box):
                fail(f"{inst.getName()} at ({point[0]:.1f}, {point[1]:.1f}) is in a {what}")

# Ties, open outputs, no clock and no scan
# A spare's input must sit on a net driven by a tie cell of its own island, high for the
# register's reset and low elsewhere. Nothing else may join those nets.
tied_inputs = 0
for island_name, (island, cells) in spares.items():
    for inst in cells.values():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.isInputSignal():
                want = "sg13g2_tiehi" if iterm.getMTerm().getName() in tie_high_pins else "sg13g2_tielo"
                source = driver(net) if net is not None else None
                if source is None:
                    fail(f"{pin} is not tied (floating)")
                elif source.getInst().getMaster().getName() != want or source.getInst() not in ties[island_name]:
                    fail(f"{pin} is driven by {source.getInst().getName()}, not by a {want} of {island_name}")
                else:
                    tied_inputs += 1
            elif iterm.isOutputSignal() and net is not None and loads(net) > 0:
                fail(f"{pin} drives {loads(net)} loads on {net.getName()}")
    for tie in ties[island_name]:
        output = tie.findITerm(TIE_MASTERS[tie.getMaster().getName()])
        net = output.getNet()
        if net is None or loads(net) == 0:
            fail(f"{tie.getName()} ties nothing")
            continue
        if loads(net) > tie_fanout:
            fail(f"{tie.getName()} ties {loads(net)} pins, over the fanout limit of {tie_fanout}")
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst() not in cells.values():
                fail(f"{tie.getName()} also drives {iterm.getInst().getName()}, which is not a spare of {island_name}")

# Clock tree: every net below the clock port through buffers, inverters and clock gates, with
# the net above it and whether a clock gate lies on the way
clock_nets = {}
port = block.findBTerm("clk")
stack = [(port.getNet(), False, None)] if port is not None and port.getNet() is not None else []
if not stack:
    fail("no clock port clk")
while stack:
    net, gated, parent = stack.pop()
    if net.getName() in clock_nets:
        continue
    clock_nets[net.getName()] = (net, gated, parent)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp_")):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    stack.append((output.getNet(), gated or master.startswith("sg13g2_slgcp_"), net.getName()))
for name, (net, gated, parent) in clock_nets.items():
    for iterm in net.getITerms():
        if iterm.getInst().getName().startswith(prefix):
            fail(f"spare {iterm.getInst().getName()} is on clock net {name}")

# Distance from every register's clock pin to the nearest spare of each kind
registers = []
for inst in block.getInsts():
    if inst.getName().startswith(prefix) or not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    registers.append((inst.getName(), pin_xy(inst.findITerm("CLK"))))
by_kind = {}
for island, cells in spares.values():
    for name, inst in cells.items():
        by_kind.setdefault(kind_of[name], []).append(centre(inst.getBBox()))
print(f"{len(registers)} registers, distance bound {bound:.0f} um (Manhattan, clock pin to spare centre)")
for entry in plan["mix"]:
    kind = entry["kind"]
    places = by_kind.get(kind, [])
    if not places:
        fail(f"no spare {kind} in the layout")
        continue
    worst = (0.0, "")
    for name, (x, y) in registers:
        distance = min(abs(x - px) + abs(y - py) for px, py in places)
        if distance > worst[0]:
            worst = (distance, name)
    print(f"{kind:<13} {entry['master']:<22} {len(places):3d} spares, worst {worst[0]:6.1f} um at {worst[1]}")
    if worst[0] > bound:
        fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest spare {kind}, over {bound:.0f} um")

# Area share, of the standard-cell area without the spares
base_area = cell_area - spare_area
share = 100 * spare_area / base_area if base_area else 0.0
print(f"spare area {spare_area:.1f} um2, {share:.2f}% of the {base_area:.1f} um2 of the other standard cells")
if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
    fail(f"spare area {share:.2f}% outside {AREA_SHARE[0]} to {AREA_SHARE[1]}%")

# Ways to clock each island's spare registers
# A leaf net drives register clock pins, and a free-running one has no clock gate above it. A
# spare register joins the nearest such net with a free load, or the island's clock buffer
# joins the net above a free-running leaf buffer and becomes a leaf of the same depth.
leaf_nets = []
upper_nets = {}
for name, (net, gated, parent) in clock_nets.items():
    sinks = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"
             and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]
    if not sinks or gated:
        continue
    if loads(net) < tie_fanout:
        leaf_nets.append((name, loads(net), [pin_xy(iterm) for iterm in net.getITerms()]))
    upper = clock_nets[parent][0] if parent is not None else None
    if upper is not None and loads(upper) < tie_fanout:
        upper_nets[parent] = (parent, loads(upper), [pin_xy(iterm) for iterm in upper.getITerms()])


def nearest(origin, nets):
    best = ("none", 0, float("inf"))
    for name, count, points in nets:
        distance = min(abs(origin[0] - x) + abs(origin[1] - y) for x, y in points)
        if distance < best[2]:
            best = (name, count, distance)
    return best


rows = []
print("island            region    centre (um)         cells  nearest leaf net with a free load (from a spare register);"
      " nearest net above a leaf buffer with a free load (from the clock buffer)")
for island_name, (island, cells) in spares.items():
    register = next((inst for name, inst in cells.items() if kind_of[name] == "register"), None)
    buffer = next((inst for name, inst in cells.items() if kind_of[name] == "clock_buffer"), None)
    members = list(cells.values()) + ties[island_name]
    if not members:
        continue
    xs = [centre(inst.getBBox())[0] for inst in members]
    ys = [centre(inst.getBBox())[1] for inst in members]
    middle = (sum(xs) / len(xs), sum(ys) / len(ys))
    leaf = nearest(pin_xy(register.findITerm("CLK")), leaf_nets) if register is not None else ("none", 0, float("inf"))
    upper = nearest(pin_xy(buffer.findITerm("A")), upper_nets.values()) if buffer is not None else ("none", 0, float("inf"))
    print(f"{island_name:<17} {island['region']:<9} ({middle[0]:7.1f}, {middle[1]:5.1f}) {len(members):5d}  "
          f"{leaf[0]} ({leaf[1]} loads), {leaf[2]:.1f} um; {upper[0]} ({upper[1]} loads), {upper[2]:.1f} um")
    rows.append((island_name, island["region"], f"{middle[0]:.1f}, {middle[1]:.1f}",
                 f"{min(xs):.0f} to {max(xs):.0f}, {min(ys):.0f} to {max(ys):.0f}", str(len(members)),
                 f"``{leaf[0]}``, {leaf[2]:.0f} um", f"``{upper[0]}``, {upper[2]:.0f} um"))
    if min(leaf[2], upper[2]) > bound:
        fail(f"island {island_name} has no tree net with a free load for its spare registers within {bound:.0f} um")

if arguments.table:
    header = ("island", "region", "centre (um)", "cell centres x, y (um)", "cells", "nearest free leaf net",
              "nearest free net above a leaf buffer")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/check_spares.py from the final database. Do not edit.", "",
             rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

islands_found = sum(1 for island, cells in spares.values() if cells)
if failures:
    print(f"FAIL: {len(failures)} findings, first: {failures[0]}")
    sys.exit(1)
print(f"PASS: {islands_found} islands of {len(spares)} with their mix, {tied_inputs} spare inputs tied, "
      f"outputs open, none on the clock tree or a scan chain, every register within {bound:.0f} um of each kind, "
      f"spare area {share:.2f}%")
