"""Pictures of the placed asrc: cells coloured by unit, spare-cell islands framed, and cell density.

Run inside OpenROAD: openroad -python -exit flow/layout_picture.py DATABASE OUT_PREFIX
"""

import re
import struct
import sys
import zlib

import numpy
import odb

WIDTH = 1200
DENSITY_BIN = 25.0

UNIT_COLOURS = {
    "u_lane0": (70, 130, 220),
    "u_lane1": (40, 90, 170),
    "u_coef": (230, 150, 40),
    "u_hist": (200, 90, 40),
    "u_seq": (150, 80, 190),
    "u_ratio": (60, 170, 90),
    "u_in_port": (30, 200, 200),
    "u_out_port": (220, 60, 120),
    "u_cfg": (160, 160, 40),
}
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
PIN_EDGE = (230, 30, 30)
SOFT = (255, 220, 220)
SPARE = (0, 0, 0)
SPARE_ISLAND = re.compile(r"^(spare_.+_[0-9]{2})_")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    database, prefix = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(round(die.dy() * scale))
    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.int32)

    def paint(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        image[y0:y1, x0:x1] = colour

    for blockage in block.getBlockages():
        if blockage.isSoft():
            paint(blockage.getBBox(), SOFT)

    # Cells, and their area in density bins
    core = block.getCoreArea()
    bins_x = int(core.dx() / unit / DENSITY_BIN) + 1
    bins_y = int(core.dy() / unit / DENSITY_BIN) + 1
    density = numpy.zeros((bins_y, bins_x))
    islands = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            paint(box, MACRO)
            pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            if pins:
                low = sum(pin.yMin() for pin in pins) / len(pins) < (box.yMin() + box.yMax()) / 2
                edge = odb.Rect(box.xMin(), box.yMin() if low else box.yMax() - int(4 * unit),
                                box.xMax(), box.yMin() + int(4 * unit) if low else box.yMax())
                paint(edge, PIN_EDGE)
            continue
        if not inst.isPlaced():
            continue
        name = inst.getName()
        colour = next((colour for prefix_name, colour in UNIT_COLOURS.items() if name.startswith((prefix_name + ".", prefix_name + "/"))), OTHER)
        island = SPARE_ISLAND.match(name)
        if island:
            colour = SPARE
            islands.setdefault(island.group(1), []).append(box)
        paint(box, colour)
        column = min(bins_x - 1, max(0, int((box.xMin() - core.xMin()) / unit / DENSITY_BIN)))
        row = min(bins_y - 1, max(0, int((box.yMin() - core.yMin()) / unit / DENSITY_BIN)))
        density[row, column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit

    # A frame 8 um outside each island's cells
    margin = int(8 * unit)
    for boxes in islands.values():
        frame = odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                         max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
        for side in (odb.Rect(frame.xMin(), frame.yMin(), frame.xMax(), frame.yMin() + margin // 2),
                     odb.Rect(frame.xMin(), frame.yMax() - margin // 2, frame.xMax(), frame.yMax()),
                     odb.Rect(frame.xMin(), frame.yMin(), frame.xMin() + margin // 2, frame.yMax()),
                     odb.Rect(frame.xMax() - margin // 2, frame.yMin(), frame.xMax(), frame.yMax())):
            paint(side, SPARE)

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                centre_x = int(((pin_box.xMin() + pin_box.xMax()) / 2 - die.xMin()) * scale)
                centre_y = int((die.yMax() - (pin_box.yMin() + pin_box.yMax()) / 2) * scale)
                image[max(0, centre_y - 2):centre_y + 2, max(0, centre_x - 2):centre_x + 2] = (0, 0, 0)
    write_png(prefix + "_layout.png", image)

    # Density map: white is empty, black is full
    fraction = numpy.clip(density / (DENSITY_BIN * DENSITY_BIN), 0.0, 1.0)[::-1]
    pixels = numpy.kron(fraction, numpy.ones((8, 8)))
    shade = (255 * (1.0 - pixels)).astype(numpy.int32)
    write_png(prefix + "_density.png", numpy.stack([shade, shade, shade], axis=2))
    print(f"wrote {prefix}_layout.png ({WIDTH} x {height}) and {prefix}_density.png")


if __name__ == "__main__":
    main()
