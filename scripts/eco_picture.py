#!/usr/bin/env python3
"""Picture of an ECO's final layout with the cells that it added marked.

    eco_picture.py START.def ECO.def OUT.png --lef FILE... [--width N]

Every cell of the ECO's layout is drawn in grey, the SRAMs as outlined
blocks, and each cell that the start lacks (copied logic, new registers and
the repair's buffers) as a red mark of at least 3 by 3 pixels, so that a
single cell shows. The places of removed start cells are marked in blue.
Spare cells (spare_*) that the ECO placed are marked in green, and spares
that it took into use (an input off its tie) in magenta. A legend under the
layout gives the counts.
"""
import argparse
import sys

import numpy as np

import cell_origins
import spare_stock
from cell_origins import Failure
from layout_picture import BACKGROUND, draw_text, write_png

GREY = (200, 200, 200)
MACRO = (90, 90, 90)
ADDED = (220, 0, 0)
SPARE = (0, 160, 0)
USED = (230, 0, 230)
REMOVED = (0, 60, 220)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args(argv)
    try:
        classes, pins, sizes = cell_origins.read_lefs(arguments.lef)
        start, _, die = cell_origins.read_def(arguments.start_def)
        components, _, eco_die = cell_origins.read_def(arguments.eco_def)
    except Failure as failure:
        print(f"eco_picture: {failure}")
        return 1
    if die is None or die != eco_die:
        print("eco_picture: the two layouts have no DIEAREA or different ones")
        return 1
    fill = cell_origins.FILL[0]
    added = [name for name in components if name not in start and not fill.match(name)]
    spares = [name for name in added if name.startswith("spare_")]
    added = [name for name in added if not name.startswith("spare_")]
    used = set()
    if any(name.startswith("spare_") for name in components):
        try:
            spare_components, nets = spare_stock.read_def(arguments.eco_def)
            spare_stock.stock(spare_components, nets, used)
        except spare_stock.Failure as failure:
            print(f"eco_picture: {failure}")
            return 1
    used = sorted(name for name in used if name in start)
    removed = [name for name in start if name not in components and not fill.match(name)]
    missing = [components[name].master for name in components if components[name].master not in sizes]
    if missing:
        print(f"eco_picture: no LEF size for {missing[0]}")
        return 1

    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(component):
        width, tall = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int((component.x - die[0]) * scale)
        right = max(left + 1, int((component.x + width - die[0]) * scale))
        top = height - int((component.y + tall - die[1]) * scale)
        bottom = max(top + 1, height - int((component.y - die[1]) * scale))
        return max(top, 0), bottom, max(left, 0), right

    def mark(component, colour):
        top, bottom, left, right = box(component)
        middle_y, middle_x = (top + bottom) // 2, (left + right) // 2
        image[max(middle_y - 1, 0):middle_y + 2, max(middle_x - 1, 0):middle_x + 2] = colour

    for name, component in components.items():
        if fill.match(name):
            continue
        top, bottom, left, right = box(component)
        if classes.get(component.master) == "BLOCK":
            image[top:bottom, left:right] = MACRO
            image[top:bottom, left] = image[top:bottom, right - 1] = (0, 0, 0)
            image[top, left:right] = image[bottom - 1, left:right] = (0, 0, 0)
        else:
            image[top:bottom, left:right] = GREY
    for name in removed:
        mark(start[name], REMOVED)
    for name in spares:
        mark(components[name], SPARE)
    for name in added:
        mark(components[name], ADDED)
    for name in used:
        mark(components[name], USED)
    image[0, :] = image[-1, :] = (0, 0, 0)
    image[:, 0] = image[:, -1] = (0, 0, 0)

    entries = [(ADDED, f"added by the ECO, {len(added)} cells")]
    if spares:
        entries.append((SPARE, f"spare cells placed by the ECO, {len(spares)}"))
    if used:
        entries.append((USED, f"spares taken into use, {len(used)}"))
    entries += [(REMOVED, f"removed from the start, {len(removed)} cells"),
                (GREY, "start cells, in their places"), (MACRO, "SRAM macros")]
    scale = max(1, arguments.width // 320)
    line, swatch, margin = 11 * scale, 7 * scale, 4 * scale
    band = np.zeros((len(entries) * line + 2 * margin, arguments.width, 3), dtype=np.uint8)
    band[:, :] = BACKGROUND
    for index, (colour, text) in enumerate(entries):
        y = margin + index * line
        band[y:y + swatch, margin:margin + swatch] = (0, 0, 0)
        band[y + 1:y + swatch - 1, margin + 1:margin + swatch - 1] = colour
        draw_text(band, margin + swatch + 3 * scale, y, text, scale)
    image = np.vstack([image, band])
    write_png(arguments.png, image)
    print(f"eco_picture: {len(added)} cells added, {len(spares)} spares placed, {len(used)} spares used "
          f"and {len(removed)} removed, marked in {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
