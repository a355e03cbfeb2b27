#!/usr/bin/env python3
"""Spare-cell islands of asrc, placed on a grid in each unit region of the floorplan."""

import argparse
import json

PREFIX = "spare_"
DISTANCE_BOUND_UM = 250.0
TIE_FANOUT = 8
TIE_HIGH_PINS = ["RESET_B"]

# Mix of one island
MIX = [
    ("register", "sg13g2_sdfrbpq_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("aoi21", "sg13g2_a21oi_1", 1),
    ("oai21", "sg13g2_o21ai_1", 1),
    ("clock_buffer", "sg13g2_buf_16", 1),
    ("delay", "sg13g2_dlygate4sd3_1", 2),
]

# Islands per region, columns by rows
GRID = {
    "lane0": (4, 2),
    "lane1": (4, 2),
    "in_port": (2, 2),
    "out_port": (2, 2),
    "ratio": (2, 2),
    "coef": (3, 1),
    "seq": (3, 1),
}


def islands(regions):
    result = []
    for region in regions:
        name = region["name"]
        columns, rows = GRID[name]
        x_min, y_min, x_max, y_max = region["box"]
        width = (x_max - x_min) / columns
        height = (y_max - y_min) / rows
        for column in range(columns):
            for row in range(rows):
                island = f"{PREFIX}{name}_{column}{row}"
                cells = []
                for kind, master, count in MIX:
                    for index in range(count):
                        cells.append({"name": f"{island}_{kind}_{index}", "master": master, "kind": kind})
                result.append({
                    "name": island,
                    "region": name,
                    "box": region["box"],
                    "centre": [round(x_min + width * (column + 0.5), 3), round(y_min + height * (row + 0.5), 3)],
                    "cells": cells,
                })
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    regions = plan["regions"]
    missing = sorted(set(GRID) - {region["name"] for region in regions})
    unplanned = sorted({region["name"] for region in regions} - set(GRID))
    if missing or unplanned:
        raise SystemExit(f"FAIL: regions without islands {unplanned}, planned regions not in the floorplan {missing}")

    spares = {
        "prefix": PREFIX,
        "distance_bound_um": DISTANCE_BOUND_UM,
        "tie_fanout": TIE_FANOUT,
        "tie_high_pins": TIE_HIGH_PINS,
        "mix": [{"kind": kind, "master": master, "count": count} for kind, master, count in MIX],
        "halo_um": plan["halo"],
        "mouths": plan["mouths"],
        "islands": islands(regions),
    }
    with open(args.out, "w") as handle:
        json.dump(spares, handle, indent=1)
    cells = sum(len(island["cells"]) for island in spares["islands"])
    print(f"{len(spares['islands'])} islands, {cells} spare cells")


if __name__ == "__main__":
    main()
