#!/usr/bin/env python3
# ==========================================================================
# spare_picture.py : picture of placed cells with spares marked
# ==========================================================================
"""Draws a DEF's placed cells as a PPM picture, with the spare clusters and
the revision tie cells in colour.

usage: spare_picture.py DEF OUT.ppm WIDTH_PX [x0 y0 x1 y1] -- LEF...
"""

import re
import sys

BACKGROUND = (12, 12, 12)
MACRO      = (205, 140, 150)
CELL       = (105, 105, 105)
SPARE      = (255, 50, 40)
REVISION   = (40, 200, 255)
PHYSICAL   = re.compile(r"__(tapvpwrvgnd|decap|fill)")


def fail(message):
    sys.exit(f"spare_picture: {message}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_cells(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{def_path}: no units, die area or components")
    scale = float(units.group(1))
    cells = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            fail(f"{def_path}: {match.group(1)} is not placed")
        cells.append((match.group(1), match.group(2),
                      int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))
    box = [int(value) / scale for value in die.groups()]
    return cells, box


def main():
    if "--" not in sys.argv:
        fail(__doc__)
    split = sys.argv.index("--")
    arguments, lefs = sys.argv[1:split], sys.argv[split + 1:]
    if len(arguments) not in (3, 7):
        fail(__doc__)
    def_path, out_path, width_px = arguments[0], arguments[1], int(arguments[2])

    sizes = macro_sizes(lefs)
    cells, die = placed_cells(def_path)
    x0, y0, x1, y1 = [float(value) for value in arguments[3:7]] if len(arguments) == 7 else die
    pixels_per_um = width_px / (x1 - x0)
    height_px = int(round((y1 - y0) * pixels_per_um))
    image = bytearray(bytes(BACKGROUND) * (width_px * height_px))

    def fill(cx0, cy0, cx1, cy1, colour, least=1):
        px0 = int((cx0 - x0) * pixels_per_um)
        px1 = max(px0 + least, int((cx1 - x0) * pixels_per_um))
        py1 = height_px - int((cy0 - y0) * pixels_per_um)
        py0 = min(py1 - least, height_px - int((cy1 - y0) * pixels_per_um))
        px0, px1 = max(px0, 0), min(px1, width_px)
        py0, py1 = max(py0, 0), min(py1, height_px)
        if px0 >= px1 or py0 >= py1:
            return
        row = bytes(colour) * (px1 - px0)
        for py in range(py0, py1):
            start = (py * width_px + px0) * 3
            image[start:start + len(row)] = row

    marked = []
    for name, master, cx, cy, orient in cells:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if PHYSICAL.search(master):
            continue
        if name.startswith("spare_"):
            marked.append((cx, cy, cx + width, cy + height, SPARE))
        elif "u_revision" in name:
            marked.append((cx, cy, cx + width, cy + height, REVISION))
        elif master.startswith("sky130_fd_sc_hd__"):
            fill(cx, cy, cx + width, cy + height, CELL)
        else:
            fill(cx, cy, cx + width, cy + height, MACRO)

    # Spares are drawn last and at least three pixels wide, so that they
    # show at any scale
    for box in marked:
        fill(*box, least=3)

    with open(out_path, "wb") as out:
        out.write(f"P6 {width_px} {height_px} 255\n".encode())
        out.write(image)
    print(f"spare_picture: {len(marked)} spare and revision cells marked, {width_px} x {height_px} px")


if __name__ == "__main__":
    main()
