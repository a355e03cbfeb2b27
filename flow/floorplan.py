#!/usr/bin/env python3
"""Outline, macro places, pins and channel blockages of asrc, sized from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlist  # noqa: E402

UTILIZATION = 0.52
FROZEN_CORE = (3114.72, 778.68)
ASPECT = 4.0
HALO = 20.0
# The die frozen at RTL freeze is 3134.88 x 801.36 um around the frozen core. Its margins are
# whole sites (21) and whole rows (3), so the rows and the 0.42 um tracks start on the core edge.
FROZEN_DIE = (3134.88, 801.36)
DIE_MARGIN_X = 10.08
DIE_MARGIN_Y = 11.34
TRACK_PITCH = 0.42
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MOUTH_WIDTH = 40.0
# Regions get a fifth more room than the placement density needs, because repair upsizes
# the units' cells inside them.
REGION_ROOM = 1.2
CHANNEL_DENSITY_LIMIT = 0.65
# The two middle macros stand one row apart, since their Metal2 and NWell
# reach the macro edge and abutted copies break the kit's M2.b and NW.b1.
MIDDLE_GAP = ROW_HEIGHT

# Flops are swapped for their scan twins at the floorplan, so they count at that area.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Macro roles: column, place in the stack and which way the pin edge faces
MACROS = [
    ("u_lane0.u_dh_even", "west", "north", "south"),
    ("u_lane0.u_dh_odd", "west", "south", "north"),
    ("u_lane1.u_dh_even", "east", "north", "south"),
    ("u_lane1.u_dh_odd", "east", "south", "north"),
    ("u_coef.u_ram_even", "centre", "north", "south"),
    ("u_coef.u_ram_odd", "centre", "upper_middle", "north"),
    ("u_hist.u_ram", "centre", "lower_middle", "south"),
    ("u_coef.u_ram_dec", "centre", "south", "north"),
]

NORTH_PINS = ["in_valid"] + [f"in_data[{bit}]" for bit in range(32)] + ["in_ready", "fs_in", "fs_out"]
SOUTH_PINS = ["out_valid"] + [f"out_data[{bit}]" for bit in range(32)] + ["out_ready"]
WEST_PINS = (
    [name for chain in range(4) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    + ["test_mode", "scan_en", "clk", "rst_n"]
    + [name for chain in range(4, 8) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
)


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def find_macro(instances, role):
    # Hierarchy separators differ between frontends, so match on both.
    wanted = re.compile(re.escape(role).replace(r"\.", r"[./]") + r"[./]u_macro$")
    found = [(master, name) for master, name, _ in instances if master.startswith("RM_IHPSG13_") and wanted.search(name)]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro for {role}, found {len(found)}")
    return found[0]


def spread(names, start, end, step):
    if not names:
        return {}
    pitch = (end - start) / len(names)
    return {name: snap(start + pitch * (index + 0.5), step) for index, name in enumerate(names)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--density", type=float, required=True, help="the placement density, PLACE_DENSITY")
    args = parser.parse_args()

    instances, tie_loads = read_netlist(args.netlist)
    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    if not instances:
        sys.exit(f"floorplan: no cells in {args.netlist}")

    # Cell and macro area
    cell_area = 0.0
    buffers = 0
    unit_area = {}
    for master, name, unit in instances:
        if master.startswith("RM_IHPSG13_"):
            continue
        if master.startswith("sg13g2_buf_"):
            buffers += 1
            continue
        counted = SCAN_TWIN.get(master, master)
        if counted not in areas:
            sys.exit(f"floorplan: no Liberty area for {counted}")
        cell_area += areas[counted]
        part = unit or "top"
        # The decimation table's capture registers go with the sequencer, apart from the rest of u_coef.
        if name.startswith("u_coef/decim_"):
            part = "u_coef/decim_"
        unit_area[part] = unit_area.get(part, 0.0) + areas[counted]

    for master, loads in tie_loads:
        cell_area += (loads - 1) * areas[master]

    placed = []
    for role, column, stack, facing in MACROS:
        master, name = find_macro(instances, role)
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        placed.append({"role": role, "instance": name, "master": master, "column": column,
                       "stack": stack, "facing": facing, "size": sizes[master]})
    macro_area = sum(macro["size"][0] * macro["size"][1] for macro in placed)

    # Outline
    # The core was sized at RTL freeze from (cells + macros) / 52% and is now
    # fixed. The sizing is still computed, so a drift of the netlist shows.
    core_area = (cell_area + macro_area) / UTILIZATION
    sized_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    sized_width = snap(ASPECT * sized_height, SITE_WIDTH)
    width, height = FROZEN_CORE
    if (sized_width, sized_height) != FROZEN_CORE:
        print(f"note: the netlist sizes the core at {sized_width:.2f} x {sized_height:.2f} um; "
              f"the frozen core {width:.2f} x {height:.2f} um is used")
    core = (DIE_MARGIN_X, DIE_MARGIN_Y, round(DIE_MARGIN_X + width, 3), round(DIE_MARGIN_Y + height, 3))
    die = (0.0, 0.0, round(core[2] + DIE_MARGIN_X, 3), round(core[3] + DIE_MARGIN_Y, 3))
    if (die[2], die[3]) != FROZEN_DIE:
        sys.exit(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um is not the frozen {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")
    left, bottom, right, top = core

    # Columns
    macro_width = max(macro["size"][0] for macro in placed)
    gap = (width - 3 * macro_width) / 2
    if gap < 2 * HALO + 50:
        sys.exit(f"floorplan: gap columns of {gap:.1f} um leave no room for logic")
    column_x = {
        "west": left,
        "centre": snap(left + macro_width + gap, SITE_WIDTH),
        "east": round(right - macro_width, 3),
    }

    # Stack heights
    centre = {macro["stack"]: macro for macro in placed if macro["column"] == "centre"}
    stacked = sum(macro["size"][1] for macro in centre.values())
    channel = (height - stacked - 4 * HALO - MIDDLE_GAP) / 2
    if channel < 20:
        sys.exit(f"floorplan: centre channels of {channel:.1f} um are too short")
    north_y = top - centre["north"]["size"][1]
    upper_middle_y = north_y - 2 * HALO - channel - centre["upper_middle"]["size"][1]
    lower_middle_y = upper_middle_y - MIDDLE_GAP - centre["lower_middle"]["size"][1]
    stack_y = {"north": None, "south": bottom, "upper_middle": upper_middle_y, "lower_middle": lower_middle_y}

    for macro in placed:
        macro_w, macro_h = macro["size"]
        x = column_x[macro["column"]]
        y = top - macro_h if macro["stack"] == "north" else stack_y[macro["stack"]]
        # LEF pins sit on the lower edge, so R0 faces them south and MX faces them north.
        macro["orientation"] = "R0" if macro["facing"] == "south" else "MX"
        macro["box"] = [round(x, 3), round(y, 3), round(x + macro_w, 3), round(y + macro_h, 3)]

    # Channels and mouth blockages
    centre_left = column_x["centre"]
    centre_right = round(centre_left + macro_width, 3)
    north_box = centre["north"]["box"]
    upper_box = centre["upper_middle"]["box"]
    lower_box = centre["lower_middle"]["box"]
    south_box = centre["south"]["box"]
    channels = {
        "upper": [centre_left, round(upper_box[3] + HALO, 3), centre_right, round(north_box[1] - HALO, 3)],
        "lower": [centre_left, round(south_box[3] + HALO, 3), centre_right, round(lower_box[1] - HALO, 3)],
    }
    mouths = []
    for box in channels.values():
        mouths.append([box[0], box[1], round(box[0] + MOUTH_WIDTH, 3), box[3]])
        mouths.append([round(box[2] - MOUTH_WIDTH, 3), box[1], box[2], box[3]])

    # Pins
    west_gap = (round(left + macro_width + HALO, 3), round(centre_left - HALO, 3))
    west_macros = [macro["box"] for macro in placed if macro["column"] == "west"]
    west_span = (max(box[3] for box in west_macros if box[1] <= bottom + 1) + HALO,
                 min(box[1] for box in west_macros if box[3] >= top - 1) - HALO)
    pins = {}
    for name, x in spread(NORTH_PINS, *west_gap, SITE_WIDTH).items():
        pins[name] = {"edge": "north", "layer": "Metal2", "location": [x, die[3]]}
    for name, x in spread(SOUTH_PINS, *west_gap, SITE_WIDTH).items():
        pins[name] = {"edge": "south", "layer": "Metal2", "location": [x, die[1]]}
    for name, y in spread(WEST_PINS, *west_span, TRACK_PITCH).items():
        pins[name] = {"edge": "west", "layer": "Metal3", "location": [die[0], y]}

    # Unit regions
    # Boxes shrink inwards to whole rows and sites, so that they hold whole cells only.
    def on_rows(box):
        return [round(left + math.ceil((box[0] - left) / SITE_WIDTH - 1e-6) * SITE_WIDTH, 3),
                round(bottom + math.ceil((box[1] - bottom) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT, 3),
                round(left + math.floor((box[2] - left) / SITE_WIDTH + 1e-6) * SITE_WIDTH, 3),
                round(bottom + math.floor((box[3] - bottom) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT, 3)]

    def needed(parts):
        return sum(unit_area.get(part, 0.0) for part in parts) * REGION_ROOM / args.density

    def lane_box(column):
        boxes = [macro["box"] for macro in placed if macro["column"] == column]
        low = max(box[3] for box in boxes if box[1] <= bottom + 1)
        high = min(box[1] for box in boxes if box[3] >= top - 1)
        return [boxes[0][0], low + HALO, boxes[0][2], high - HALO]

    east_gap = (round(centre_right + HALO, 3), round(column_x["east"] - HALO, 3))
    gap_width = west_gap[1] - west_gap[0]
    north_parts = ["u_in_port"]
    south_parts = ["u_out_port", "u_cfg"]
    east_parts = ["u_ratio"]
    plans = [
        ("lane0", ["u_lane0"], lane_box("west")),
        ("lane1", ["u_lane1"], lane_box("east")),
        ("in_port", north_parts, [west_gap[0], top - needed(north_parts) / gap_width, west_gap[1], top]),
        ("out_port", south_parts, [west_gap[0], bottom, west_gap[1], bottom + needed(south_parts) / gap_width]),
        ("ratio", east_parts, [east_gap[0], top - needed(east_parts) / gap_width, east_gap[1], top]),
        ("coef", ["u_coef"], [channels["upper"][0] + MOUTH_WIDTH, channels["upper"][1],
                              channels["upper"][2] - MOUTH_WIDTH, channels["upper"][3]]),
        ("seq", ["u_seq", "u_hist", "u_coef/decim_"], [channels["lower"][0] + MOUTH_WIDTH, channels["lower"][1],
                                                       channels["lower"][2] - MOUTH_WIDTH, channels["lower"][3]]),
    ]
    # The decimation table's macro faces the lower channel, so its registers, its clock gate and
    # the gates that feed only them are placed there, though they belong to u_coef.
    cones = {"seq": ["u_coef/decim_", "u_coef/u_cg_decim.", "u_coef/u_ram_dec."]}
    regions = []
    for name, parts, box in plans:
        box = on_rows(box)
        members = [part if part.endswith("_") else part + "/" for part in parts]
        excluded = [other for other in unit_area
                    if other not in parts and any(other.startswith(member) for member in members)]
        area = sum(unit_area.get(part, 0.0) for part in parts)
        room = (box[2] - box[0]) * (box[3] - box[1])
        regions.append({"name": name, "box": box, "members": members, "excluded": sorted(excluded),
                        "cell_area_um2": round(area, 1), "fill": round(area / room, 3)})
        if name in cones:
            regions[-1]["cones"] = cones[name]
    for index, region in enumerate(regions):
        box = region["box"]
        # The placer spreads each region to the placement density, which is below the channels' limit.
        if region["fill"] >= min(args.density, CHANNEL_DENSITY_LIMIT):
            sys.exit(f"floorplan: region {region['name']} would be {region['fill']:.0%} full, "
                     f"over the placement density {args.density:.0%}")
        for other in regions[index + 1:]:
            inner = other["box"]
            if box[0] < inner[2] and inner[0] < box[2] and box[1] < inner[3] and inner[1] < box[3]:
                sys.exit(f"floorplan: regions {region['name']} and {other['name']} overlap")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = {
        "utilization": UTILIZATION, "aspect": ASPECT, "halo": HALO,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "buffers_left_out": buffers, "die": list(die), "core": list(core),
        "columns": {"west": [left, left + macro_width], "west_gap": list(west_gap),
                    "centre": [centre_left, centre_right],
                    "east_gap": [round(centre_right + HALO, 3), round(column_x["east"] - HALO, 3)],
                    "east": [column_x["east"], right]},
        "macros": placed, "channels": channels, "mouths": mouths, "pins": pins,
        "unit_area_um2": {unit: round(area, 1) for unit, area in sorted(unit_area.items())},
        "regions": regions,
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    (out / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n"
    )

    lines = ["# Macros"]
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{macro['instance']}}} -location {{{macro['box'][0]} {macro['box'][1]}}} "
                     f"-orientation {macro['orientation']} -exact")
    lines += ["", "# Pins"]
    for name, pin in pins.items():
        size = "0.2 1.0" if pin["layer"] == "Metal2" else "1.0 0.2"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} -location {{{pin['location'][0]} {pin['location'][1]}}} "
                     f"-pin_size {{{size}}} -force_to_die_boundary")
    lines += ["", "# Channel mouths",
              "# Soft blockages keep the placer from filling the channel ends, where global routing overflows first."]
    lines.append("set block [ord::get_db_block]")
    for box in mouths:
        dbu = " ".join(f"[ord::microns_to_dbu {value}]" for value in box)
        lines.append(f"[odb::dbBlockage_create $block {dbu}] setSoft")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"cell area {cell_area:.0f} um2 (scan flops, {buffers} buffers left out), macro area {macro_area:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um at {core[0]:.2f} {core[1]:.2f}, die {die[2]:.2f} x {die[3]:.2f} um")
    print(f"gap columns {gap:.1f} um, centre channels {channel:.1f} um")
    for unit, area in sorted(unit_area.items(), key=lambda item: -item[1]):
        print(f"unit {unit:<14} {area:>9.0f} um2")
    for region in regions:
        box = region["box"]
        print(f"region {region['name']:<9} {box[0]:8.2f} {box[1]:7.2f} {box[2]:8.2f} {box[3]:7.2f}  "
              f"{box[2] - box[0]:6.2f} x {box[3] - box[1]:6.2f} um, {region['cell_area_um2']:>8.0f} um2, "
              f"fill {region['fill']:.1%}, {' '.join(region['members'])}")


if __name__ == "__main__":
    main()
