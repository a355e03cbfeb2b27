"""Setup and hold of the filled layout, from one timing report for each mode and corner.

python3 scripts/fill_slack.py REPORT ...
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


figures = {}
for path in sys.argv[1:]:
    text = Path(path).read_text() if Path(path).is_file() else fail(f"missing report {path}")
    heading = re.search(r"^mode (\w+) corner (\w+)$", text, re.M)
    setup = re.search(r"^worst setup slack (-?[0-9.]+) ns$", text, re.M)
    hold = re.search(r"^worst hold slack (-?[0-9.]+) ns$", text, re.M)
    if not (heading and setup and hold):
        fail(f"no mode, corner and worst slacks in {path}")
    figures[heading.groups()] = (float(setup.group(1)), float(hold.group(1)))

print("mode   corner  setup, ns  hold, ns")
negative = []
for mode in MODES:
    for corner in CORNERS:
        if (mode, corner) not in figures:
            fail(f"no report for {mode} at {corner}")
        setup, hold = figures[(mode, corner)]
        print(f"{mode:<6} {corner:<7} {setup:9.3f} {hold:9.3f}")
        negative += [f"{kind} {slack:.3f} ns in {mode} at {corner}"
                     for kind, slack in (("setup", setup), ("hold", hold)) if slack < 0]
if negative:
    fail(f"with the fill counted as ground, {', '.join(negative)}")
worst_setup = min(setup for setup, _ in figures.values())
worst_hold = min(hold for _, hold in figures.values())
print(f"PASS: with the fill counted as ground, setup {worst_setup:.3f} ns and hold {worst_hold:.3f} ns at worst")
