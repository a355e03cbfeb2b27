# The block's timing models against its abstract and the constraints of their mode
# python3 scripts/check_models.py --lef FILE [--sdc-dir DIR] asrc_MODE_CORNER[_hold].lib...

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--sdc-dir", default="flow")
parser.add_argument("--cell", default="asrc")
parser.add_argument("--clock", default="clk")
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()
findings = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def groups(text, kind):
    """Name and body of each group of one kind, braces matched."""
    found = {}
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]+)"?\s*\)\s*\{' % kind, text):
        depth = 1
        for brace in re.compile(r"[{}]").finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                found[match.group(1)] = text[match.end():brace.start()]
                break
    return found


def arcs(body):
    """Timing type and values of each timing group of a pin."""
    found = []
    for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        values = [float(value) for group in re.findall(r'values\("([^)]*)"\)', timing)
                  for value in group.replace('"', "").split(",")]
        found.append((kind.group(1) if kind else "combinational", values))
    return found


def ports(pattern_text):
    return pattern_text.replace("{", " ").replace("}", " ").split()


# Signal pins of the abstract
try:
    lef = open(arguments.lef).read()
except OSError as error:
    fail(str(error))
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {arguments.lef}")
die_area = float(size.group(1)) * float(size.group(2))
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    use = re.search(r"USE (\w+)", body).group(1)
    if use not in ("POWER", "GROUND"):
        lef_pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
if not lef_pins:
    fail(f"no signal pin in {arguments.lef}")

insertion = {}
for model in arguments.models:
    stem = os.path.basename(model)[:-4]
    match = re.fullmatch(rf"{arguments.cell}_(\w+?)_(slow|fast)(_hold)?", stem)
    if not match:
        fail(f"{model} is not named {arguments.cell}_MODE_CORNER.lib or {arguments.cell}_MODE_CORNER_hold.lib")
    # Hold models are checked as a mode of their own
    mode, corner = match.group(1), match.group(2)
    sdc_path = os.path.join(arguments.sdc_dir, f"{arguments.cell}_{mode}.sdc")
    mode += match.group(3) or ""
    try:
        text = open(model).read()
        sdc = open(sdc_path).read()
    except OSError as error:
        fail(str(error))

    # Inputs that the mode holds, and inputs without a hold relation
    held = {port for line in re.findall(r"^\s*set_case_analysis \S+ \[get_ports ([^\]]+)\]", sdc, re.M)
            for port in ports(line)}
    no_hold = {port for line in re.findall(r"^\s*set_false_path -hold -from \[get_ports ([^\]]+)\]", sdc, re.M)
               for port in ports(line)}

    library = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", text)
    if not library or library.group(1) != stem:
        findings.append(f"{model}: library {library.group(1) if library else 'missing'}, expected {stem}")
    cells = groups(text, "cell")
    if arguments.cell not in cells:
        fail(f"{model} has no cell {arguments.cell}")
    cell = cells[arguments.cell]
    area = re.search(r"\barea\s*:\s*([\d.]+)", cell)
    if not area or abs(float(area.group(1)) - die_area) > 1:
        findings.append(f"{model}: area {area.group(1) if area else 'missing'}, the die is {die_area:.0f} um2")
    supplies = groups(cell, "pg_pin")
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if name not in supplies or kind not in supplies[name]:
            findings.append(f"{model}: no {kind} pin {name}")

    pins = groups(cell, "pin")
    if set(pins) != set(lef_pins):
        extra = sorted(set(pins) - set(lef_pins))
        lost = sorted(set(lef_pins) - set(pins))
        findings.append(f"{model}: pins differ from the abstract (only here: {extra}, only in the abstract: {lost})")
    counts = {}
    for name, body in sorted(pins.items()):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        kinds = {kind for kind, _ in arcs(body)}
        if name in lef_pins and direction != lef_pins[name]:
            findings.append(f"{model}: {name} is {direction}, the abstract says {lef_pins[name]}")
        if name == arguments.clock:
            tree = {kind: values for kind, values in arcs(body)}
            if not ("min_clock_tree_path" in tree and "max_clock_tree_path" in tree):
                findings.append(f"{model}: {name} has no clock tree insertion delay")
                continue
            insertion[(mode, corner)] = (min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"]))
            if insertion[(mode, corner)][0] <= 0:
                findings.append(f"{model}: insertion delay {insertion[(mode, corner)]} ns")
            continue
        if direction == "output":
            wanted = {"rising_edge"}
        elif any(fnmatch.fnmatchcase(name, port) for port in held):
            wanted = set()
        elif any(fnmatch.fnmatchcase(name, port) for port in no_hold):
            wanted = {"setup_rising"}
        else:
            wanted = {"setup_rising", "hold_rising"}
        if wanted - kinds:
            findings.append(f"{model}: {name} lacks {', '.join(sorted(wanted - kinds))}")
        if not wanted and kinds:
            findings.append(f"{model}: {name} is held by the mode but has {', '.join(sorted(kinds))}")
        for kind in kinds:
            counts[kind] = counts.get(kind, 0) + 1
    low, high = insertion.get((mode, corner), (0, 0))
    print(f"{model}: {len(pins)} pins, insertion delay {low:.3f} to {high:.3f} ns, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + (f", untimed by the mode: {' '.join(sorted(held))}" if held else ""))

# A fast model with the slow corner's delays would hide hold misses at the top.
for mode in sorted({mode for mode, _ in insertion}):
    if (mode, "slow") in insertion and (mode, "fast") in insertion:
        if insertion[(mode, "fast")][1] >= insertion[(mode, "slow")][0]:
            findings.append(f"{mode}: the fast insertion delay {insertion[(mode, 'fast')]} ns is not below "
                            f"the slow one {insertion[(mode, 'slow')]} ns")

if findings:
    for finding in findings:
        print(f"finding: {finding}")
    fail(f"{len(findings)} findings in {len(arguments.models)} models")
print(f"PASS: {len(arguments.models)} models with the abstract's {len(lef_pins)} signal pins, supply pins, "
      f"the die area and the clock's insertion delay")
