"""Space between macros, which sign-off's DRC does not see.

Run inside OpenROAD: openroad -python -exit flow/macro_gaps.py DATABASE

Sign-off checks the kit's SRAMs as black boxes, so it drops the deck's markers between the
own shapes of two abutting SRAMs. Their Metal2 and NWell reach the cell edge, and abutted
instances break M2.b and NW.b1 (1.8 um of PWell between NWells of different nets).
"""

import sys

import odb

MIN_GAP_UM = 1.8

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
close = 0
for index, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[index + 1:]:
        b = second.getBBox()
        dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0) / dbu
        dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0) / dbu
        gap = max(dx, dy)
        if gap < MIN_GAP_UM:
            print(f"FAIL: {first.getName()} and {second.getName()} are {gap:.2f} um apart (at least {MIN_GAP_UM})")
            close += 1
if close:
    sys.exit(1)
print(f"ok: {len(macros)} macros at least {MIN_GAP_UM} um apart")
