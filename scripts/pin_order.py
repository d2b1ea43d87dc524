#!/usr/bin/env python3
"""Pin order of a placed block: every signal pin of its DEF with edge, layer and position."""
import argparse
import csv
import sys

EDGES = ("north", "east", "south", "west")


def rotate(x, y, orient):
    # DEF orientations applied to a shape that is drawn about the pin's origin
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def statements(handle):
    # The PINS section as one string a pin
    text = []
    for line in handle:
        if line.startswith("END PINS"):
            break
        text.append(line.strip())
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement.split()


def read_def(path):
    units, die, pins = None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(words[3])
            elif line.startswith("DIEAREA"):
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif line.startswith("PINS "):
                pins = [parse_pin(words) for words in statements(handle)]
                break
    if units is None or die is None or not pins:
        sys.exit(f"pin_order: {path} has no units, die area or pins")
    return units, die, [pin for pin in pins if pin]


def parse_pin(words):
    name = words[1]
    values = {"direction": "", "use": "SIGNAL", "layer": None, "box": None, "origin": None, "orient": "N"}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            values["direction"] = words[index + 1].lower()
        elif word == "USE":
            values["use"] = words[index + 1]
        elif word == "LAYER" and values["layer"] is None:
            values["layer"] = words[index + 1]
            # LAYER name [MASK n] [SPACING|DESIGNRULEWIDTH n] ( x y ) ( x y )
            start = words.index("(", index)
            values["box"] = [int(words[start + 1]), int(words[start + 2]),
                             int(words[start + 5]), int(words[start + 6])]
        elif word in ("PLACED", "FIXED", "COVER") and values["origin"] is None:
            values["origin"] = (int(words[index + 2]), int(words[index + 3]))
            values["orient"] = words[index + 5]
        index += 1
    if values["use"] in ("POWER", "GROUND"):
        return None
    if values["layer"] is None or values["origin"] is None:
        sys.exit(f"pin_order: pin {name} is not placed")
    box = values["box"]
    dx, dy = rotate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, values["orient"])
    return name, values["direction"], values["layer"], values["origin"][0] + dx, values["origin"][1] + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    units, (x_low, y_low, x_high, y_high), pins = read_def(args.def_file)

    by_edge = {edge: [] for edge in EDGES}
    for name, direction, layer, x, y in pins:
        distances = {"north": y_high - y, "east": x_high - x, "south": y - y_low, "west": x - x_low}
        edge = min(EDGES, key=lambda side: distances[side])
        along = x if edge in ("north", "south") else y
        by_edge[edge].append((along, name, direction, layer, x, y))

    # West to east on the north and south edges, south to north on the others
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        for edge in EDGES:
            for order, (_, name, direction, layer, x, y) in enumerate(sorted(by_edge[edge]), 1):
                writer.writerow([edge, order, name, direction, layer, f"{x / units:.3f}", f"{y / units:.3f}"])

    counts = ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {len(pins)} pins, {counts}")


if __name__ == "__main__":
    main()
