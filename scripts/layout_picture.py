#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG, cells coloured by unit."""

import argparse
import collections
import struct
import sys
import zlib

import numpy as np

import cell_origins
from cell_origins import Failure

# Units by instance name under the top, first match wins
UNITS = [
    ("u_front.g_array[0]", (220, 60, 60), "bid array"),
    ("u_front.g_array[1]", (60, 110, 220), "ask array"),
    ("u_front", (240, 160, 60), "front end"),
    ("u_sweep", (60, 180, 90), "sweep"),
    ("u_cross", (170, 90, 200), "cross unit"),
    ("u_publish", (40, 190, 190), "publisher"),
    ("u_pass", (250, 230, 70), "pass bus"),
    ("u_csr", (230, 130, 180), "AHB slave"),
    ("u_cfg", (190, 150, 100), "configuration"),
    ("u_init", (150, 210, 250), "memory clear"),
    ("u_reset_sync", (150, 200, 60), "reset sync"),
    ("u_book_mem", (200, 200, 120), "SRAM wrappers"),
    ("u_syn_mem", (200, 200, 120), "SRAM wrappers"),
]
MACRO = ((90, 90, 90), "SRAM macros")

# Cells that the layout steps add, by their class in cell_origins
CLOCK = ((0, 0, 0), "clock buffers")
HOLD = ((110, 30, 0), "hold buffers")
REPAIR = ((20, 30, 120), "timing repair")
PORT = ((0, 100, 40), "port buffers")
TAP = ((228, 228, 228), "tap cells")
SPARE = ((0, 160, 0), "spare cells")
FLOW = {"tree": CLOCK, "root_delay": CLOCK, "sram_clock": CLOCK, "hold": HOLD, "repair": REPAIR,
        "port": PORT, "tap": TAP, "end_cap": TAP, "fill": None, "decap": None}

BACKGROUND = (255, 255, 255)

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
    "/": "0102020408081000", "%": "1819020408130300",
}


def unit_of(name):
    for prefix, colour, label in UNITS:
        if name.startswith(prefix + "."):
            return colour, label
    return None


def classify(components, classes, sizes, connections):
    """Legend key of every component, None for fill, or the names that no rule covers."""
    keys = {}
    flat = []
    copies = {}
    unknown = []
    for name, component in components.items():
        master = component.master
        if master not in sizes:
            raise Failure(f"{name}: no LEF size for {master}")
        if classes.get(master) == "BLOCK":
            keys[name] = MACRO
            continue
        kind = cell_origins.flow_kind(name, master)
        if kind:
            if kind not in FLOW:
                raise Failure(f"{name}: no colour for cells of class {kind}")
            keys[name] = FLOW[kind]
            continue
        if name.startswith("spare_"):
            keys[name] = SPARE
            continue
        unit = unit_of(name)
        if unit:
            keys[name] = unit
            continue
        if cell_origins.FLAT_NAME.match(name):
            flat.append(name)
            continue
        copied = cell_origins.TIE_COPY.match(name)
        if cell_origins.TIE_MASTER.match(master) and copied and copied.group(1) in components:
            copies[name] = copied.group(1)
            continue
        unknown.append(f"{name} ({master})")
    if unknown:
        return None, unknown

    # Registers, clock gates and macros keep the unit of their names. Cells
    # that the flow added count for nothing in a path's length.
    anchors = {}
    for name, component in components.items():
        if classes.get(component.master) == "BLOCK" or cell_origins.SEQUENTIAL.match(component.master):
            unit = unit_of(name)
            if unit:
                anchors[name] = unit
    order = list(dict.fromkeys((colour, label) for prefix, colour, label in UNITS))
    free = {name for name, key in keys.items() if key not in order and key != MACRO}
    attributed = cell_origins.nearest_units(connections, anchors, order, flat, free)
    for name in flat:
        if name not in attributed:
            unknown.append(f"{name} ({components[name].master}) reaches no register")
            continue
        keys[name] = attributed[name][0]
    for name, load in copies.items():
        if load not in keys:
            unknown.append(f"{name} ({components[name].master}) copies a tie for {load}, which has no unit")
            continue
        keys[name] = keys[load]
    if unknown:
        return None, unknown
    return keys, attributed


def shares(keys, components, sizes):
    """Cells and area of every key, of the placed cells, in legend order."""
    cells = collections.Counter()
    area = collections.Counter()
    for name, key in keys.items():
        width, height = sizes[components[name].master]
        cells[key] += 1
        area[key] += width * height
    order = list(dict.fromkeys([(colour, label) for prefix, colour, label in UNITS] + [CLOCK, HOLD, REPAIR, PORT]))
    counted = [key for key in order if cells[key]]
    rest = [key for key in (MACRO, TAP) if cells[key]]
    return counted, rest, cells, area


def table(counted, rest, cells, area):
    total_cells = sum(cells[key] for key in counted)
    total_area = sum(area[key] for key in counted)
    rows = [(key[1], cells[key], 100 * cells[key] / total_cells, area[key], 100 * area[key] / total_area)
            for key in counted]
    rows.append(("placed cells", total_cells, 100.0, total_area, 100.0))
    rows += [(key[1], cells[key], None, area[key], None) for key in rest]
    width = max(len(row[0]) for row in rows) + 2
    lines = [f"{'unit or kind':{width}s}{'cells':>8s}{'%':>7s}{'area um2':>12s}{'%':>7s}"]
    for label, count, count_share, size, size_share in rows:
        if count_share is None:
            lines.append(f"{label:{width}s}{count:8,d}{'':7s}{size:12,.1f}")
        else:
            lines.append(f"{label:{width}s}{count:8,d}{count_share:7.1f}{size:12,.1f}{size_share:7.1f}")
    return "\n".join(lines)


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


def legend(entries, width, scale):
    """A white band under the layout, a swatch, a label and the shares for each key, in as many columns as fit."""
    line = 11 * scale
    swatch = 7 * scale
    margin = 4 * scale
    name = max(len(label) for colour, label, share in entries)
    header = f"{'':{name}s}{'cells':>5s}{'area':>5s}"
    texts = [f"{label:{name}s}" + (f"{share[0]:5.1f}{share[1]:5.1f}" if share else "")
             for colour, label, share in entries]
    caption = "Shares in % of placed cells, count and area"
    entry = swatch + 3 * scale + len(header) * 6 * scale
    columns = max(1, min(len(entries), (width - 2 * margin + 3 * margin) // (entry + 3 * margin)))
    rows = -(-len(entries) // columns)
    band = np.zeros(((rows + 2) * line + 2 * margin, width, 3), dtype=np.uint8)
    band[:, :] = BACKGROUND
    for column in range(columns):
        draw_text(band, margin + column * (entry + 3 * margin) + swatch + 3 * scale, margin, header, scale)
    for index, ((colour, label, share), text) in enumerate(zip(entries, texts)):
        x = margin + (index // rows) * (entry + 3 * margin)
        y = margin + (index % rows + 1) * line
        band[y:y + swatch, x:x + swatch] = (0, 0, 0)
        band[y + 1:y + swatch - 1, x + 1:x + swatch - 1] = colour
        draw_text(band, x + swatch + 3 * scale, y, text, scale)
    draw_text(band, margin, margin + (rows + 1) * line, caption, scale)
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


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args(argv)

    try:
        classes, pins, sizes = cell_origins.read_lefs(arguments.lef)
        components, nets, die = cell_origins.read_def(arguments.def_file)
        if die is None:
            raise Failure(f"{arguments.def_file} has no DIEAREA")
        unplaced = sorted(name for name, component in components.items() if component.status == "UNPLACED")
        if unplaced:
            raise Failure(f"{len(unplaced)} cells not placed: {', '.join(unplaced[:10])}")
        masters = {name: component.master for name, component in components.items()}
        keys, attributed = classify(components, classes, sizes, cell_origins.Connections(nets, masters, classes, pins))
    except Failure as failure:
        print(f"layout_picture: {failure}")
        return 1
    if keys is None:
        print(f"layout_picture: {len(attributed)} cells match no rule: {', '.join(attributed[:10])}")
        return 1

    counted, rest, cells, area = shares({name: key for name, key in keys.items() if key}, components, sizes)
    print(table(counted, rest, cells, area))
    sides = collections.Counter(side for unit, side in attributed.values())
    print(f"flat synthesis cells attributed by the registers they drive: {sides['fan-out']:,d}, "
          f"by the registers that drive them: {sides['fan-in']:,d}")

    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    # Macros last, so their outline stays on top
    ordered = sorted((name for name, key in keys.items() if key), key=lambda name: keys[name] == MACRO)
    for name in ordered:
        component = components[name]
        width, tall = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int((component.x - die[0]) * scale)
        right = max(left + 1, int((component.x + width - die[0]) * scale))
        top = height - int((component.y + tall - die[1]) * scale)
        bottom = max(top + 1, height - int((component.y - die[1]) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = keys[name][0]
        if keys[name] == MACRO:
            image[max(top, 0):bottom, max(left, 0)] = (0, 0, 0)
            image[max(top, 0):bottom, right - 1] = (0, 0, 0)
            image[max(top, 0), max(left, 0):right] = (0, 0, 0)
            image[bottom - 1, max(left, 0):right] = (0, 0, 0)

    image[0, :] = image[-1, :] = (0, 0, 0)
    image[:, 0] = image[:, -1] = (0, 0, 0)

    # Legend under the layout, units first, then the flow's cells
    total_cells = sum(cells[key] for key in counted)
    total_area = sum(area[key] for key in counted)
    entries = [(key[0], key[1], (100 * cells[key] / total_cells, 100 * area[key] / total_area)) for key in counted]
    entries += [(colour, label, None) for colour, label in rest]
    if entries:
        image = np.vstack([image, legend(entries, arguments.width, max(1, arguments.width // 320))])
    write_png(arguments.png, image)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
