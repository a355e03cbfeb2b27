#!/usr/bin/env python3
"""Cell count and area of the synthesized netlist, with buffers left out."""

import argparse
import collections
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    areas = {name: float(area) for name, area in re.findall(
        r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', Path(args.liberty).read_text())}
    masters = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:\\\S+|[\w$]+)\s*\(", Path(args.netlist).read_text(), re.M)
    if not masters:
        raise SystemExit(f"cell_count: no cells in {args.netlist}")

    kinds = collections.Counter()
    area = 0.0
    for master in masters:
        if master.startswith("RM_IHPSG13_"):
            kinds["macros"] += 1
        elif master.startswith("sg13g2_buf_"):
            kinds["buffers"] += 1
        else:
            kinds["flops" if re.match(r"sg13g2_s?df", master) else "other"] += 1
            area += areas.get(master, 0.0)
    cells = kinds["flops"] + kinds["other"]

    print(f"cells without buffers {cells}")
    print(f"flops {kinds['flops']}")
    print(f"buffers left out {kinds['buffers']}")
    print(f"macros {kinds['macros']}")
    print(f"cell area without buffers {area:.0f} um2")


if __name__ == "__main__":
    main()
