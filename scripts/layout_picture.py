#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG, cells coloured by unit."""

import argparse
import re
import struct
import zlib

import numpy as np

# Unit colours, first match wins
UNITS = [
    ("u_front.g_array[0]", (220, 60, 60)),
    ("u_front.g_array[1]", (60, 110, 220)),
    ("u_front", (240, 160, 60)),
    ("u_sweep", (60, 180, 90)),
    ("u_cross", (170, 90, 200)),
    ("u_publish", (40, 190, 190)),
    ("u_pass", (250, 230, 70)),
    ("u_csr", (150, 150, 150)),
    ("u_cfg", (120, 120, 120)),
    ("u_book_mem", (200, 200, 120)),
    ("u_syn_mem", (200, 200, 120)),
]
MACRO = (90, 90, 90)
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)
FILL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)", re.IGNORECASE)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name and name not in classes:
                classes[name] = words[1]
    return sizes, classes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def colour_of(name, master, classes):
    if classes.get(master) == "BLOCK":
        return MACRO
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    sizes, classes = read_lef_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    # Macros last, so their outline stays on top
    ordered = sorted(components, key=lambda item: classes.get(item[1]) == "BLOCK")
    for name, master, x, y, orient in ordered:
        if FILL_CELL.match(master) or master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - int((y + tall - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour_of(name, master, classes)
        if classes.get(master) == "BLOCK":
            image[max(top, 0):bottom, max(left, 0)] = (0, 0, 0)
            image[max(top, 0):bottom, right - 1] = (0, 0, 0)
            image[max(top, 0), max(left, 0):right] = (0, 0, 0)
            image[bottom - 1, max(left, 0):right] = (0, 0, 0)

    image[0, :] = image[-1, :] = (0, 0, 0)
    image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(arguments.png, image)


if __name__ == "__main__":
    main()
