# Hold model of one mode and corner, from its setup model and the early arrival at each output
# python3 flow/hold_model.py SETUP.lib OUTPUTS.txt HOLD.lib
#
# The hold model is the setup model with each clock-to-output table moved by the early
# arrival less the late one, per output and edge. The chip reads it as the min library.

import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: hold_model.py SETUP.lib OUTPUTS.txt HOLD.lib")
setup_path, outputs_path, hold_path = sys.argv[1:]
text = open(setup_path).read()

shifts = {}
for line in open(outputs_path):
    fields = line.split()
    if len(fields) != 4 or fields[1] not in ("rise", "fall"):
        fail(f"{outputs_path}: cannot read '{line.strip()}'")
    port, edge, late, early = fields[0], fields[1], float(fields[2]), float(fields[3])
    if early > late:
        fail(f"{port} {edge}: early arrival {early} after the late one {late}")
    shifts[(port, edge)] = early - late

library = os.path.basename(hold_path)[:-len(".lib")]
text, count = re.subn(r"^library \((\S+)\)", f"library ({library})", text, count=1, flags=re.M)
if count != 1:
    fail(f"{setup_path}: no library line")


def move_values(match, shift):
    values = [float(value) + shift for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


# Clock-to-output arcs, one timing group each
arc = re.compile(r'(    pin\("([^"]+)"\) \{\n(?:(?!    pin\().)*?timing_type : rising_edge;\n)(.*?\n        \}\n      \}\n)',
                 re.S)
moved = set()


def move_arc(match):
    port = match.group(2)
    body = match.group(3)
    for edge in ("rise", "fall"):
        if (port, edge) not in shifts:
            fail(f"{port} has a clock-to-output arc but no {edge} arrivals")
        table = re.compile(r'(cell_%s\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]+)("\);)' % edge)
        body, count = table.subn(lambda values: move_values(values, shifts[(port, edge)]), body)
        if count != 1:
            fail(f"{port}: {count} cell_{edge} tables in its clock-to-output arc")
        moved.add((port, edge))
    return match.group(1) + body


text = arc.sub(move_arc, text)
if moved != set(shifts):
    fail(f"arrivals without a clock-to-output arc: {sorted(set(shifts) - moved)}")

with open(hold_path, "w") as out:
    out.write(text)
largest = min(shifts.items(), key=lambda item: item[1])
print(f"{library}: {len(moved)} clock-to-output tables moved, the most by {largest[1]:+.3f} ns "
      f"({largest[0][0]} {largest[0][1]})")
