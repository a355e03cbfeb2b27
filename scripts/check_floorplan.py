"""Holds the placed asrc and its flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --floorplan ... --placed ...
"""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
HALO = 20.0
MIDDLE_GAP = 3.78
CHANNEL_DENSITY_LIMIT = 0.65
FROZEN_CORE = (3114.72, 778.68)
FROZEN_DIE = (3134.88, 801.36)
# Share of a unit's cell area that must lie inside its region after legalization
REGION_SHARE = 0.99
CHAINS = 8
EDGE_TOLERANCE = 0.01

# Role, column, stack place and the way its pin edge must face
MACROS = {
    "u_lane0.u_dh_even": ("west", "north", "south"),
    "u_lane0.u_dh_odd": ("west", "south", "north"),
    "u_lane1.u_dh_even": ("east", "north", "south"),
    "u_lane1.u_dh_odd": ("east", "south", "north"),
    "u_coef.u_ram_even": ("centre", "north", "south"),
    "u_coef.u_ram_odd": ("centre", "upper_middle", "north"),
    "u_hist.u_ram": ("centre", "lower_middle", "south"),
    "u_coef.u_ram_dec": ("centre", "south", "north"),
}
MACRO_MASTERS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"}
PIN_EDGES = {
    "north": ["in_valid", "in_data", "in_ready", "fs_in", "fs_out"],
    "south": ["out_valid", "out_data", "out_ready"],
    "west": ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
}
# The decimation table: its registers, its clock gate and its macro, which faces the lower channel
DECIMATION_TABLE = ("u_coef/decim_", "u_coef/u_cg_decim.", "u_coef/u_ram_dec.")
DECIMATION_GATE = "u_coef/u_cg_decim."
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl|s?lgcp)")
FIRST_STAGE = re.compile(r"u_ratio[./]u_sync_fs_(in|out)[./]stage1_q|^reset_stage1")
SCAN_MASTER = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dl)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
# Buffers that repair, the tree builder and the SRAM input step add, named after the driver's module or none.
# They join no unit, so the region shares leave them out.
ADDED_BUFFER = re.compile(r"(^|/)(fanout|wire|load_slew|max_cap|rebuffer|split|place|input|output|hold|clkbuf|clkload|sram_pin_)\d+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def passed(message, since):
    # Prints only when the section added no failure
    if len(failures) == since:
        print(f"ok: {message}")


def load(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def role_of(name):
    for role in MACROS:
        if re.search(re.escape(role).replace(r"\.", r"[./]") + r"[./]u_macro$", name):
            return role
    return None


def read_settings(path):
    settings = {}
    if not Path(path).is_file():
        fail(f"missing input {path}")
        return settings
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(args):
    since = len(failures)
    settings = read_settings(args.config)
    expected = {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5", "CORNERS": "slow fast",
                "MACRO_PLACE_HALO": f"{HALO:g} {HALO:g}"}
    for name, value in expected.items():
        if settings.get(name) != value:
            fail(f"settings: {name} is {settings.get(name)!r}, not {value!r}")
    if "TopMetal2" in settings.get("PDN_TCL", "") or not settings.get("PDN_TCL"):
        fail("settings: PDN_TCL must name our own grid script")

    for path, pattern, what in ((args.routing, r"set_routing_layers\s+-signal\s+Metal2-Metal5\b", "signal layers Metal2-Metal5"),):
        if not Path(path).is_file():
            fail(f"missing input {path}")
        elif not re.search(pattern, Path(path).read_text()):
            fail(f"settings: {path} does not set {what}")
    if not Path(args.grid).is_file():
        fail(f"missing input {args.grid}")
    elif re.search(r"TopMetal2", re.sub(r"#.*", "", Path(args.grid).read_text())):
        fail(f"settings: {args.grid} draws on TopMetal2")

    # Orientations as the floorplan script places them
    if not Path(args.macros).is_file():
        fail(f"missing input {args.macros}")
        return
    placed = re.findall(r"place_macro\s+-macro_name\s+\{?(\S+?)\}?\s+.*?-orientation\s+(\S+)", Path(args.macros).read_text())
    seen = set()
    for name, orientation in placed:
        role = role_of(name)
        if role is None:
            continue
        seen.add(role)
        wanted = "R0" if MACROS[role][2] == "south" else "MX"
        if orientation != wanted:
            fail(f"floorplan script: {role} placed {orientation}, its pins need {wanted} to face {MACROS[role][2]}")
    for role in MACROS:
        if role not in seen:
            fail(f"floorplan script: no place_macro for {role}")
    passed("flow settings: Metal2 to Metal5, slow and fast corners, 20 um halo, own grid, macro orientations", since)


def cell_area(block, box=None):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        if box is None:
            total += microns(block, master.getWidth()) * microns(block, master.getHeight())
            continue
        cell = box_um(block, inst.getBBox())
        width = min(cell[2], box[2]) - max(cell[0], box[0])
        height = min(cell[3], box[3]) - max(cell[1], box[1])
        if width > 0 and height > 0:
            total += width * height
    return total


def check_outline(block):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail(f"outline: core {width:.1f} x {height:.1f} um is {aspect:.3f}:1, not 4:1")
    macro_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = (cell_area(block) + macro_area) / (width * height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"outline: utilization at the floorplan is {utilization:.1%}, not {UTILIZATION:.0%}")
    print(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization at floorplan {utilization:.1%}")
    return core


def check_die(block):
    since = len(failures)
    die, core = block.getDieArea(), block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    frozen_die = tuple(round(value * units) for value in FROZEN_DIE)
    if (die.xMin(), die.yMin(), width, height) != (0, 0) + frozen_die:
        fail(f"outline: die {width / units:.3f} x {height / units:.3f} um at {die.xMin() / units:.2f} "
             f"{die.yMin() / units:.2f} is not the frozen {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um at the origin")
    frozen = tuple(round(value * units) for value in FROZEN_CORE)
    if (core.xMax() - core.xMin(), core.yMax() - core.yMin()) != frozen:
        fail(f"outline: core {(core.xMax() - core.xMin()) / units:.2f} x {(core.yMax() - core.yMin()) / units:.2f} um "
             f"is not the frozen {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")
    margins = (core.xMin() - die.xMin(), die.xMax() - core.xMax(), core.yMin() - die.yMin(), die.yMax() - core.yMax())
    if margins[0] != margins[1] or margins[2] != margins[3]:
        fail(f"outline: core is off centre in the die (margins {', '.join(f'{m / units:.2f}' for m in margins)} um)")
    print(f"die {width / units:.2f} x {height / units:.2f} um ({width * height / units ** 2:,.0f} um2, "
          f"{width / height:.3f}:1), core at {core.xMin() / units:.2f} {core.yMin() / units:.2f}")
    passed("frozen die around the frozen core", since)


def read_plan(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
        return None
    try:
        plan = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
        return None
    if not plan.get("regions"):
        fail(f"{path} holds no regions")
        return None
    return plan


def member_of(name, region, tables):
    if name in tables:
        return tables[name] == region["name"]
    return (any(name.startswith(prefix) for prefix in region["members"])
            and not any(name.startswith(prefix) for prefix in region["excluded"]))


def table_cells(block, seeds):
    """Seed cells by name and the gates of the same unit whose loads all lie among them."""
    unit = seeds[0].split("/")[0] + "/"
    table = {inst.getName(): inst for inst in block.getInsts()
             if any(inst.getName().startswith(seed) for seed in seeds)}
    front = list(table.values())
    while front:
        following = []
        for inst in front:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                    continue
                driver = net.getFirstOutput()
                if driver is None:
                    continue
                source = driver.getInst()
                name = source.getName()
                master = source.getMaster()
                if (not name.startswith(unit) or name in table or master.isBlock()
                        or SEQUENTIAL.match(master.getName())):
                    continue
                loads_in_table = True
                for output in source.getITerms():
                    output_net = output.getNet()
                    if not output.isOutputSignal() or output_net is None:
                        continue
                    if output_net.getBTerms() or any(load.isInputSignal() and load.getInst().getName() not in table
                                                     for load in output_net.getITerms()):
                        loads_in_table = False
                if loads_in_table:
                    table[name] = source
                    following.append(source)
        front = following
    return {name: inst for name, inst in table.items() if not inst.getMaster().isBlock()}


def check_decimation_table(block, plan):
    """The decimation table counted as a group of its own, which must sit in the lower channel."""
    since = len(failures)
    lower = [region for region in plan["regions"] if region["name"] == "seq"]
    if not lower:
        fail("decimation table: the plan has no region seq")
        return
    box = lower[0]["box"]
    table = table_cells(block, list(DECIMATION_TABLE))
    total = inside = 0.0
    for name, inst in table.items():
        cell = box_um(block, inst.getBBox())
        area = (cell[2] - cell[0]) * (cell[3] - cell[1])
        width = min(cell[2], box[2]) - max(cell[0], box[0])
        height = min(cell[3], box[3]) - max(cell[1], box[1])
        total += area
        inside += width * height if width > 0 and height > 0 else 0.0
        if name.startswith(DECIMATION_GATE) and (width <= 0 or height <= 0):
            fail(f"decimation table: its clock gate {name} at ({cell[0]:.1f}, {cell[1]:.1f}) is outside region seq")
    if not table or total == 0:
        fail("decimation table: no placed cell found")
        return
    if not any(name.startswith(DECIMATION_GATE) for name in table):
        fail(f"decimation table: no clock gate {DECIMATION_GATE}*")
    share = inside / total
    print(f"group decimation table {len(table)} cells, {total:,.0f} um2, {share:7.2%} inside region seq")
    if share < REGION_SHARE:
        fail(f"decimation table: {share:.1%} of its cell area is inside region seq, bar {REGION_SHARE:.0%}")
    passed("the decimation table and its clock gate sit in the lower channel", since)


def check_regions(block, plan):
    since = len(failures)
    units = block.getDbUnitsPerMicron()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        cells.append((inst.getName(), box_um(block, inst.getBBox()), inst.getGroup(),
                      bool(ADDED_BUFFER.search(inst.getName()))))
    tables = {}
    for region in plan["regions"]:
        if region.get("cones"):
            tables.update({cell_name: region["name"] for cell_name in table_cells(block, region["cones"])})
    for region in plan["regions"]:
        name, box = region["name"], region["box"]
        found = block.findRegion(name)
        if found is None:
            fail(f"regions: {name} is not in the placed database")
        else:
            boundaries = [box_um(block, boundary) for boundary in found.getBoundaries()]
            if len(boundaries) != 1 or any(abs(a - b) > 1 / units for a, b in zip(boundaries[0], box)):
                fail(f"regions: {name} in the database is {boundaries}, the plan gives {box}")

        # Share of the members' area inside the box, and the box's density
        total = inside = occupied = 0.0
        strays = 0
        for cell_name, cell, group, added in cells:
            width = min(cell[2], box[2]) - max(cell[0], box[0])
            height = min(cell[3], box[3]) - max(cell[1], box[1])
            overlap = width * height if width > 0 and height > 0 else 0.0
            occupied += overlap
            if member_of(cell_name, region, tables) and not added:
                total += (cell[2] - cell[0]) * (cell[3] - cell[1])
                inside += overlap
                if group is None or group.getName() != name:
                    strays += 1
        if total == 0:
            fail(f"regions: no placed cell belongs to region {name} ({' '.join(region['members'])})")
            continue
        share = inside / total
        density = occupied / ((box[2] - box[0]) * (box[3] - box[1]))
        print(f"region {name:<9} {' '.join(region['members']):<30} {total:>9,.0f} um2, {share:7.2%} inside, "
              f"density {density:.1%}")
        if share < REGION_SHARE:
            fail(f"regions: {' '.join(region['members'])} has {share:.1%} of its cell area inside region {name}, "
                 f"bar {REGION_SHARE:.0%}")
        if strays:
            fail(f"regions: {strays} cells of {' '.join(region['members'])} are not in group {name}")
        if density >= CHANNEL_DENSITY_LIMIT:
            fail(f"regions: region {name} is {density:.1%} full, limit {CHANNEL_DENSITY_LIMIT:.0%}")

    # Cells outside every unit: top-level glue, clock and repair buffers
    added = sum(1 for _, _, _, is_added in cells if is_added)
    plain = [cell_name for cell_name, _, _, is_added in cells if "/" not in cell_name and not is_added]
    print(f"{added} buffers added by repair, {len(plain)} other cells without a unit name"
          + (f", such as {plain[0]}" if plain else ""))
    passed(f"{len(plan['regions'])} regions hold at least {REGION_SHARE:.0%} of their units' cell area", since)


def pin_side(block, inst):
    # The side of the macro on which its signal pins lie, from their placed shapes
    box = box_um(block, inst.getBBox())
    centre_y = (box[1] + box[3]) / 2
    ys = [microns(block, (iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2)
          for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not ys:
        return None
    return "north" if sum(ys) / len(ys) > centre_y else "south"


def check_macros(block, core):
    since = len(failures)
    left, bottom, right, top = core
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        role = role_of(inst.getName())
        if role is None or inst.getMaster().getName() not in MACRO_MASTERS:
            fail(f"macros: unexpected macro {inst.getName()} ({inst.getMaster().getName()})")
            continue
        found[role] = (inst, box_um(block, inst.getBBox()))
    for role in MACROS:
        if role not in found:
            fail(f"macros: {role} is missing")
    if len(found) != len(MACROS):
        return found

    column_width = max(box[2] - box[0] for _, box in found.values())
    gap = (right - left - 3 * column_width) / 2
    centre_left = left + column_width + gap
    for role, (inst, box) in found.items():
        column, stack, facing = MACROS[role]
        side = pin_side(block, inst)
        if side != facing:
            fail(f"macros: {role} ({inst.getOrient()}) has its pins facing {side}, not {facing}")
        if column == "west" and abs(box[0] - left) > EDGE_TOLERANCE:
            fail(f"macros: {role} is not flush with the west core edge")
        if column == "east" and abs(box[2] - right) > EDGE_TOLERANCE:
            fail(f"macros: {role} is not flush with the east core edge")
        if column == "centre" and abs(box[0] - centre_left) > 1.0:
            fail(f"macros: {role} is not in the centre column (x {box[0]:.2f}, expected {centre_left:.2f})")
        if stack == "north" and abs(box[3] - top) > EDGE_TOLERANCE:
            fail(f"macros: {role} is not flush with the north core edge")
        if stack == "south" and abs(box[1] - bottom) > EDGE_TOLERANCE:
            fail(f"macros: {role} is not flush with the south core edge")
    upper, lower = found["u_coef.u_ram_odd"][1], found["u_hist.u_ram"][1]
    middle_gap = upper[1] - lower[3]
    if abs(middle_gap - MIDDLE_GAP) > EDGE_TOLERANCE or abs(upper[0] - lower[0]) > EDGE_TOLERANCE:
        fail(f"macros: u_coef.u_ram_odd and u_hist.u_ram stand {middle_gap:.2f} um apart, not back to back "
             f"one row ({MIDDLE_GAP} um) apart")
    passed("macros checked for column, flush edges, middle gap and pin direction", since)
    return found


def check_keepouts(block, found):
    since = len(failures)
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    cells = [(inst.getName(), box_um(block, inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    margin = HALO - EDGE_TOLERANCE
    for role, (_, box) in found.items():
        halo = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
        for row in rows:
            if row[0] < halo[2] and halo[0] < row[2] and row[1] < halo[3] and halo[1] < row[3]:
                fail(f"keep-out: a row reaches into the 20 um halo of {role}")
                break
        inside = [name for name, cell in cells
                  if cell[0] < halo[2] and halo[0] < cell[2] and cell[1] < halo[3] and halo[1] < cell[3]]
        if inside:
            fail(f"keep-out: {len(inside)} cells inside the halo of {role}, such as {inside[0]}")
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    if len(soft) < 4:
        fail(f"keep-out: {len(soft)} soft blockages at the channel mouths, expected 4")
    passed("halos and channel-mouth blockages checked", since)


def check_channels(block, found):
    if len(found) != len(MACROS):
        return
    north, upper = found["u_coef.u_ram_even"][1], found["u_coef.u_ram_odd"][1]
    lower, south = found["u_hist.u_ram"][1], found["u_coef.u_ram_dec"][1]
    channels = {
        "upper": [north[0], upper[3] + HALO, north[2], north[1] - HALO],
        "lower": [south[0], south[3] + HALO, south[2], lower[1] - HALO],
    }
    for name, box in channels.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        if area <= 0:
            fail(f"channels: the {name} channel has no room")
            continue
        density = cell_area(block, box) / area
        print(f"{name} channel {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, density {density:.1%}")
        if density >= CHANNEL_DENSITY_LIMIT:
            fail(f"channels: the {name} channel is {density:.1%} full, limit {CHANNEL_DENSITY_LIMIT:.0%}")


def check_pins(block, found):
    since = len(failures)
    die = box_um(block, block.getDieArea())
    west_column = [box for role, (_, box) in found.items() if MACROS[role][0] == "west"]
    centre_column = [box for role, (_, box) in found.items() if MACROS[role][0] == "centre"]
    if not west_column or not centre_column:
        return
    gap = (max(box[2] for box in west_column), min(box[0] for box in centre_column))
    edge_of = {port: edge for edge, ports in PIN_EDGES.items() for port in ports}
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        base = name.split("[")[0]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = edge_of.get(base)
        if edge is None:
            fail(f"pins: unexpected port {name}")
            continue
        boxes = [(pin_box.getTechLayer().getName(), box_um(block, pin_box)) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            fail(f"pins: {name} is not placed")
            continue
        layer, box = boxes[0]
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            fail(f"pins: {name} is on {layer}")
        on = {"north": abs(box[3] - die[3]) < EDGE_TOLERANCE, "south": abs(box[1] - die[1]) < EDGE_TOLERANCE,
              "west": abs(box[0] - die[0]) < EDGE_TOLERANCE}[edge]
        if not on:
            fail(f"pins: {name} is not on the {edge} edge")
        elif edge in ("north", "south") and not gap[0] <= (box[0] + box[2]) / 2 <= gap[1]:
            fail(f"pins: {name} is on the {edge} edge but outside the west gap column")
        count += 1
    passed(f"{count} pins checked for their edge and column", since)


def check_top_metal(block):
    since = len(failures)
    drawn = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    name = via.getName() if via else ""
                    if "TopVia2" in name or (via and via.getTopLayer() and via.getTopLayer().getName() == "TopMetal2"):
                        drawn += 1
                elif layer is not None and layer.getName() == "TopMetal2":
                    drawn += 1
    if drawn:
        fail(f"routing: {drawn} supply shapes on TopMetal2")
    passed("nothing drawn on TopMetal2", since)


def trace_chain(block, start_net, chain):
    # Follows the chain from its scan_in net through buffers to the scan_out port
    flops = []
    net = start_net
    visited = set()
    while True:
        if net.getId() in visited:
            fail(f"scan: chain {chain} loops at net {net.getName()}")
            return None
        visited.add(net.getId())
        frontier, scan_inputs, ports = [net], [], []
        while frontier:
            current = frontier.pop()
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if SCAN_MASTER.match(master) and iterm.getMTerm().getName() == "SCD":
                    scan_inputs.append(inst)
                elif PASS_THROUGH.match(master):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            frontier.append(output.getNet())
        if len(scan_inputs) > 1:
            fail(f"scan: chain {chain} forks into {len(scan_inputs)} scan inputs at net {net.getName()}")
            return None
        if not scan_inputs:
            if f"scan_out[{chain}]" not in ports:
                fail(f"scan: chain {chain} ends at net {net.getName()} without reaching scan_out[{chain}]")
                return None
            return flops
        inst = scan_inputs[0]
        flops.append(inst)
        output = inst.findITerm("Q")
        if output is None or output.getNet() is None:
            fail(f"scan: {inst.getName()} drives no net")
            return None
        net = output.getNet()


def check_scan(block):
    since = len(failures)
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    if plain:
        fail(f"scan: {len(plain)} registers are not scan flops, such as {plain[0]}")
    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_MASTER.match(inst.getMaster().getName())}
    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"scan: scan_in[{chain}] is missing or unconnected")
            continue
        flops = trace_chain(block, bterm.getNet(), chain)
        if flops is None:
            continue
        if not flops:
            fail(f"scan: chain {chain} holds no flop")
            continue
        lengths.append(len(flops))
        on_chain |= {inst.getName() for inst in flops}
        if FIRST_STAGE.search(flops[-1].getName()):
            fail(f"scan: chain {chain} ends on the synchronizer first stage {flops[-1].getName()}")
        print(f"chain {chain}: {len(flops)} flops, last {flops[-1].getName()}")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
        fail(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    missing = scan_flops - on_chain
    if missing:
        fail(f"scan: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths:
        passed(f"{len(on_chain)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}", since)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="globally placed and stitched database")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--macros", required=True, help="the macro and pin script from floorplan.py")
    parser.add_argument("--routing", required=True, help="the global-route layer script")
    parser.add_argument("--grid", required=True, help="the power-grid script")
    parser.add_argument("--plan", required=True, help="floorplan.json from floorplan.py, with the unit regions")
    args = parser.parse_args()

    check_settings(args)
    floorplan = load(args.floorplan)
    if floorplan is not None:
        check_outline(floorplan)
        check_die(floorplan)
    plan = read_plan(args.plan)
    placed = load(args.placed)
    if placed is not None:
        core = box_um(placed, placed.getCoreArea())
        found = check_macros(placed, core)
        check_keepouts(placed, found)
        check_channels(placed, found)
        if plan is not None:
            check_regions(placed, plan)
            check_decimation_table(placed, plan)
        check_pins(placed, found)
        check_top_metal(placed)
        check_scan(placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
