# Density of the layers the block owns, by the kit's density rules, and an empty TopMetal2
# klayout -b -r scripts/check_density.py -rd gds=FILE [-rd top=CELL] [-rd threads=N] [-rd lyp=FILE] [-rd rules=FILE]

import json
import math
import os
import re
import sys
import time
from pathlib import Path

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


started = time.time()
arguments = globals()
if "gds" not in arguments:
    fail("no gds, give -rd gds=FILE")
gds = Path(arguments["gds"])
top_name = arguments.get("top", "asrc")
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
lyp = Path(arguments.get("lyp", kit / "sg13g2.lyp"))
rules_file = Path(arguments.get("rules", kit / "drc/rule_decks/sg13g2_tech_default.json"))
try:
    threads = int(arguments.get("threads", "4"))
except ValueError:
    fail(f"threads {arguments['threads']!r} is not a number")

# Layer combinations and rule keys of the kit's density deck. Activ counts its mask
# purpose, the metals lose their slits, and GatPoly and TopMetal1 have global rules only.
owned = [
    ("Activ", ["drawing", "filler", "mask"], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", ["drawing", "filler"], [], ("GFil_g", None), None),
    ("Metal1", ["drawing", "filler"], ["slit"], ("M1_j", "M1_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", ["drawing", "filler"], ["slit"], ("TM1_c", "TM1_d"), None),
]

# Layer numbers from the kit's layer properties
if not lyp.is_file():
    fail(f"missing layer properties {lyp}")
sources = {}
for name, source in re.findall(r"<name>(\w+\.\w+)</name>\s*<source>([^<]*)</source>", lyp.read_text()):
    match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
    if not match:
        fail(f"unread layer source {source!r} of {name} in {lyp}")
    sources[name] = (int(match.group(1)), int(match.group(2)))


def layer_number(name):
    if name not in sources:
        fail(f"{lyp} has no layer {name}")
    return sources[name]


topmetal2 = {number: name for name, number in sources.items() if name.startswith("TopMetal2.")}
if not topmetal2:
    fail(f"{lyp} names no TopMetal2 layer")

# Limits from the kit's rule values
if not rules_file.is_file():
    fail(f"missing rule values {rules_file}")
try:
    rule_values = json.loads(rules_file.read_text())["drc_rules"]
except (ValueError, KeyError) as error:
    fail(f"unread rule values in {rules_file}: {error}")


def rule(key):
    if key is None:
        return None
    if key not in rule_values:
        fail(f"no rule {key} in {rules_file}")
    try:
        value = float(rule_values[key])
    except (TypeError, ValueError):
        fail(f"rule {key} = {rule_values[key]!r} in {rules_file} is not a number")
    if not math.isfinite(value) or value < 0:
        fail(f"rule {key} = {value} in {rules_file} is out of range")
    return value


layers = []
for name, plus, minus, global_keys, local_keys in owned:
    layers.append({
        "name": name,
        "plus": [layer_number(f"{name}.{purpose}") for purpose in plus],
        "minus": [layer_number(f"{name}.{purpose}") for purpose in minus],
        "global": tuple(rule(key) for key in global_keys),
        "local": tuple(rule(key) for key in local_keys) if local_keys else None,
    })

# Layout
if not gds.is_file():
    fail(f"missing GDS {gds}")
layout = pya.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    fail(f"unread GDS {gds}: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} has no cell {top_name}")
dbu = layout.dbu
print(f"{gds}: top cell {top_name}, {layout.cells()} cells, read in {time.time() - started:.1f} s")


def shapes_below(number):
    index = layout.find_layer(*number)
    if index is None:
        return None
    return top.begin_shapes_rec(index)


# TopMetal2, every purpose
topmetal2_count = 0
for number, name in sorted(topmetal2.items()):
    shapes = shapes_below(number)
    if shapes is None:
        continue
    count = 0
    while not shapes.at_end():
        if count == 0:
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(dbu)
            print(f"{name} ({number[0]}/{number[1]}): first shape in {layout.cell(shapes.cell_index()).name} at {box} um")
        count += 1
        shapes.next()
    print(f"{name} ({number[0]}/{number[1]}): {count} shapes")
    topmetal2_count += count

# Die, chosen as the deck does: prBoundary, else the seal ring boundary, else the top cell's extent
die_source = "extent of the top cell"
die_region = pya.Region(top.bbox())
for boundary in ("prBoundary.drawing", "EdgeSeal.boundary"):
    shapes = shapes_below(layer_number(boundary))
    if shapes is None:
        continue
    region = pya.Region(shapes)
    if region.is_empty():
        continue
    region.merge()
    die_region = region
    die_source = f"{boundary} {layer_number(boundary)[0]}/{layer_number(boundary)[1]}"
    break
if die_region.is_empty():
    fail(f"{top_name} in {gds} is empty")
if not die_region.is_box():
    fail(f"the die ({die_source}) is not one rectangle, which this check does not handle")
die = die_region.bbox()
die_area = die.area()
print(f"die from the {die_source}: {die.to_dtype(dbu)} um, {die.to_dtype(dbu).width():.3f} x "
      f"{die.to_dtype(dbu).height():.3f} um")


# Window positions along one side, from the lower edge with the step, plus one window flush
# with the upper edge. The kit deck places the same grid but measures windows that overhang
# the die as if the overhang were empty and then drops every window not inside the die, so
# on a die under one window high it reports no window at all. We clip each window to the die.
def window_positions(low, high, size, step):
    if high - low <= size:
        return [(low, high)]
    positions = []
    start = low
    while start + size < high:
        positions.append((start, start + size))
        start += step
    positions.append((high - size, high))
    return positions


window_sets = {}
for layer in layers:
    if layer["local"] is None:
        size = layers[0]["local"][2]
    else:
        size = layer["local"][2]
    if size <= 0:
        fail(f"window size {size} um of {layer['name']} is not positive")
    size_dbu = int(round(size / dbu))
    step_dbu = int(round(0.5 * size / dbu))
    if size_dbu not in window_sets:
        window_sets[size_dbu] = [
            pya.Box(x0, y0, x1, y1)
            for x0, x1 in window_positions(die.left, die.right, size_dbu, step_dbu)
            for y0, y1 in window_positions(die.bottom, die.top, size_dbu, step_dbu)
        ]
    layer["windows"] = window_sets[size_dbu]

# Tiles over the layout and the die
extent = top.bbox() + die
tile_size = 200.0
columns = max(1, math.ceil(extent.width() * dbu / tile_size))
rows = max(1, math.ceil(extent.height() * dbu / tile_size))


class Areas(pya.TileOutputReceiver):
    def __init__(self, layer):
        self.tiles = 0
        self.total = 0.0
        self.inside = [0.0] * len(layer["windows"])

    def put(self, ix, iy, tile, areas, dbu, clip):
        self.tiles += 1
        self.total += areas[0]
        for index, area in enumerate(areas[1:]):
            self.inside[index] += area


processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_origin(extent.left * dbu, extent.bottom * dbu)
processor.tile_size(tile_size, tile_size)
processor.tiles(columns, rows)
receivers = []
inputs = set()
for position, layer in enumerate(layers):
    plus = []
    minus = []
    for numbers, terms in ((layer["plus"], plus), (layer["minus"], minus)):
        for number in numbers:
            shapes = shapes_below(number)
            if shapes is None:
                continue
            variable = f"layer_{number[0]}_{number[1]}"
            if variable not in inputs:
                processor.input(variable, shapes)
                inputs.add(variable)
            terms.append(variable)
    receiver = Areas(layer)
    receivers.append(receiver)
    output = f"material_{position}"
    processor.output(output, receiver)
    layer["drawn"] = bool(plus)
    if not plus:
        print(f"{layer['name']}: no shapes on {', '.join(f'{n[0]}/{n[1]}' for n in layer['plus'])}")
        continue
    expression = f"(({' + '.join(plus)}) & _tile)"
    if minus:
        expression = f"({expression} - ({' + '.join(minus)}))"
    window_names = []
    for index, window in enumerate(layer["windows"]):
        window_names.append(f"window_{position}_{index}")
        processor.var(window_names[-1], window)
    areas = ", ".join(["to_f(material.area)"] + [f"to_f(material.area({window}))" for window in window_names])
    processor.queue(f"var material = {expression}; _output({output}, [{areas}])")
processor.execute("Density")
for layer, receiver in zip(layers, receivers):
    if layer["drawn"] and receiver.tiles != columns * rows:
        fail(f"{layer['name']}: {receiver.tiles} of {columns * rows} tiles measured")
print(f"{columns} x {rows} tiles of {tile_size:g} um on {threads} threads, "
      f"{time.time() - started:.1f} s so far")


# Results
def percent(value):
    return f"{100 * value:.2f}"


def span(low, high):
    return f"{'-' if low is None else percent(low)}..{'-' if high is None else percent(high)}"


findings = []
figures = 0
rows_printed = []
for layer, receiver in zip(layers, receivers):
    name = layer["name"]
    density = receiver.total / die_area
    global_low, global_high = layer["global"]
    windows = []
    for window, material in zip(layer["windows"], receiver.inside):
        area = window.area()
        if area <= 0:
            fail(f"{name}: window {window.to_dtype(dbu)} has no area")
        windows.append((material / area, window.to_dtype(dbu)))
    lowest = min(windows, key=lambda entry: entry[0])
    highest = max(windows, key=lambda entry: entry[0])
    problems = []
    figures += 1 + (len(windows) if layer["local"] is not None else 0)
    if global_low is not None and density < global_low:
        problems.append(f"die {percent(density)}% under {percent(global_low)}%")
    if global_high is not None and density > global_high:
        problems.append(f"die {percent(density)}% over {percent(global_high)}%")
    if layer["local"] is not None:
        local_low, local_high, _ = layer["local"]
        for value, window in windows:
            if value < local_low:
                problems.append(f"window at ({window.left:.1f}, {window.bottom:.1f}) {percent(value)}% "
                                f"under {percent(local_low)}%")
            if value > local_high:
                problems.append(f"window at ({window.left:.1f}, {window.bottom:.1f}) {percent(value)}% "
                                f"over {percent(local_high)}%")
        window_range = span(local_low, local_high)
    else:
        window_range = "none"
    findings += [f"{name} {problem}" for problem in problems]
    rows_printed.append((
        name, percent(density), span(global_low, global_high), window_range,
        f"{percent(lowest[0])} at ({lowest[1].left:.1f}, {lowest[1].bottom:.1f})",
        f"{percent(highest[0])} at ({highest[1].left:.1f}, {highest[1].bottom:.1f})",
        "ok" if not problems else "FAIL",
    ))

heading = ("layer", "die %", "die range %", "window range %", "lowest window %", "highest window %", "verdict")
widths = [max(len(row[column]) for row in rows_printed + [heading]) for column in range(len(heading))]
print()
print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
for row in rows_printed:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print()
for size_dbu, windows in sorted(window_sets.items()):
    print(f"{len(windows)} windows of {size_dbu * dbu:g} um stepped {0.5 * size_dbu * dbu:g} um, clipped to the die, "
          "positions are lower left corners in um")
print(f"run time {time.time() - started:.1f} s")

for finding in findings:
    print(f"finding: {finding}")
failures = []
if findings:
    failures.append(f"{len(findings)} of {figures} density figures out of the kit's ranges, first {findings[0]}")
if topmetal2_count:
    failures.append(f"{topmetal2_count} shapes on TopMetal2, which belongs to the chip")
if failures:
    fail(f"{gds}: {' / '.join(failures)}")
print(f"PASS: {figures} density figures of {len(layers)} layers within the kit's ranges, nothing on TopMetal2")
