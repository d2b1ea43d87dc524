#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG, cells coloured by unit."""

import argparse
import re
import struct
import zlib

import numpy as np

# Unit colours and legend labels, first match wins
UNITS = [
    ("u_front.g_array[0]", (220, 60, 60), "bid array"),
    ("u_front.g_array[1]", (60, 110, 220), "ask array"),
    ("u_front", (240, 160, 60), "front end"),
    ("u_sweep", (60, 180, 90), "sweep"),
    ("u_cross", (170, 90, 200), "cross unit"),
    ("u_publish", (40, 190, 190), "publisher"),
    ("u_pass", (250, 230, 70), "pass bus"),
    ("u_csr", (230, 130, 180), "AHB slave"),
    ("u_cfg", (150, 100, 60), "configuration"),
    ("u_book_mem", (200, 200, 120), "memory wrappers"),
    ("u_syn_mem", (200, 200, 120), "memory wrappers"),
]
MACRO = ((90, 90, 90), "SRAM macros")
OTHER = ((200, 200, 200), "other cells")
BACKGROUND = (255, 255, 255)
FILL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)", re.IGNORECASE)

# Legend font, 5 x 8 pixels a glyph, one hex byte a row with bit 4 the left
# column. Rows 0 to 6 hold capitals and digits, row 7 the descenders.
FONT = {
    "A": "0e11111f11111100", "B": "1e11111e11111e00", "C": "0e11101010110e00", "D": "1e11111111111e00",
    "E": "1f10101e10101f00", "F": "1f10101e10101000", "G": "0e11101711110f00", "H": "1111111f11111100",
    "I": "0e04040404040e00", "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00", "P": "1e11111e10101000",
    "Q": "0e11111115120d00", "R": "1e11111e14121100", "S": "0f10100e01011e00", "T": "1f04040404040400",
    "U": "1111111111110e00", "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "11110a0404040400", "Z": "1f01020408101f00", "a": "00000e010f110f00", "b": "10101e1111111e00",
    "c": "00000e1010110e00", "d": "01010f1111110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00", "j": "020006020202120c",
    "k": "1010121418141200", "l": "0c04040404040e00", "m": "00001a1515151500", "n": "0000161911111100",
    "o": "00000e1111110e00", "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000e100e011e00", "t": "08081c0808090600", "u": "0000111111130d00", "v": "00001111110a0400",
    "w": "0000111115150a00", "x": "0000110a040a1100", "y": "00001111110f010e", "z": "00001f0204081f00",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1e01010e01011e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00", " ": "0000000000000000", "-": "0000000e00000000",
    ".": "0000000000000400", ",": "0000000000040408", "(": "0204080808040200", ")": "0804020202040800",
    "/": "0102020408081000",
}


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


def key_of(name, master, classes):
    """Colour and legend label of one cell."""
    if classes.get(master) == "BLOCK":
        return MACRO
    for prefix, colour, label in UNITS:
        if name.startswith(prefix):
            return colour, label
    return OTHER


def draw_text(image, x, y, text, scale, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        if character not in FONT:
            raise SystemExit(f"layout_picture: no glyph for {character!r} in {text!r}")
        rows = bytes.fromhex(FONT[character])
        left = x + index * 6 * scale
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    image[top:top + scale, left + column * scale:left + (column + 1) * scale] = colour


def legend(keys, width, scale):
    """A white band under the layout, a swatch and a label for each key, in as many columns as fit."""
    line = 11 * scale
    swatch = 7 * scale
    margin = 4 * scale
    for columns in range(len(keys), 0, -1):
        rows = -(-len(keys) // columns)
        widths = [swatch + 3 * scale + max(len(label) for colour, label in keys[start:start + rows]) * 6 * scale
                  for start in range(0, len(keys), rows)]
        if columns == 1 or sum(widths) + (len(widths) - 1) * 3 * margin + 2 * margin <= width:
            break
    band = np.zeros((rows * line + 2 * margin, width, 3), dtype=np.uint8)
    band[:, :] = BACKGROUND
    for index, (colour, label) in enumerate(keys):
        column = index // rows
        x = margin + sum(widths[:column]) + column * 3 * margin
        y = margin + (index % rows) * line
        band[y:y + swatch, x:x + swatch] = (0, 0, 0)
        band[y + 1:y + swatch - 1, x + 1:x + swatch - 1] = colour
        draw_text(band, x + swatch + 3 * scale, y, label, scale)
    return band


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
    drawn = set()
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
        colour, label = key_of(name, master, classes)
        image[max(top, 0):bottom, max(left, 0):right] = colour
        drawn.add((colour, label))
        if classes.get(master) == "BLOCK":
            image[max(top, 0):bottom, max(left, 0)] = (0, 0, 0)
            image[max(top, 0):bottom, right - 1] = (0, 0, 0)
            image[max(top, 0), max(left, 0):right] = (0, 0, 0)
            image[bottom - 1, max(left, 0):right] = (0, 0, 0)

    image[0, :] = image[-1, :] = (0, 0, 0)
    image[:, 0] = image[:, -1] = (0, 0, 0)

    # Legend under the layout, in the order of the unit table
    order = [(colour, label) for prefix, colour, label in UNITS] + [MACRO, OTHER]
    keys = [key for index, key in enumerate(order) if key in drawn and key not in order[:index]]
    if keys:
        image = np.vstack([image, legend(keys, arguments.width, max(1, arguments.width // 320))])
    write_png(arguments.png, image)


if __name__ == "__main__":
    main()
