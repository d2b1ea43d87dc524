#!/usr/bin/env python3
"""Check the hand-off abstract against the GDS, the pin order and the DEF of the release."""
import argparse
import csv
import os
import re
import sys

import klayout.db as db

EDGES = ("north", "east", "south", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
# A pin's centre and edges are compared to half a database unit of the DEF.
TOLERANCE = 0.0005


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


# LEF

def read_lef(path):
    """The macro's size, its pins with direction, use and port rectangles, and its obstructions."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin, layer, in_obstruction = None, None, False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pin["rects"].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"check_abstract: {path} has no SIZE or no pins")
    return macro


# DEF

def read_def(path):
    """Die area and every pin of the PINS section with its rectangles in um, placed and oriented."""
    units, die, pins = None, None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                text = []
                for body in handle:
                    if body.startswith("END PINS"):
                        break
                    text.append(body.strip())
                for statement in " ".join(text).split(";"):
                    if statement.strip().startswith("- "):
                        name, pin = def_pin(statement.split())
                        pins[name] = pin
                break
    if units is None or die is None or not pins:
        sys.exit(f"check_abstract: {path} has no units, die area or pins")
    scale = 1.0 / units
    for pin in pins.values():
        pin["rects"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["rects"]]
    return tuple(value * scale for value in die), pins


def def_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "rects": [], "shapes": [], "origin": None, "orient": "N"}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            start = words.index("(", index)
            pin["shapes"].append((words[index + 1], [int(words[start + offset]) for offset in (1, 2, 5, 6)]))
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["origin"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orient"] = words[index + 5]
        index += 1
    if pin["origin"] is None:
        sys.exit(f"check_abstract: DEF pin {words[1]} is not placed")
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        corners = [oriented(x, y, pin["orient"]) for x, y in ((x1, y1), (x2, y2))]
        xs = sorted(x + pin["origin"][0] for x, _ in corners)
        ys = sorted(y + pin["origin"][1] for _, y in corners)
        pin["rects"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return words[1], pin


def oriented(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


# GDS

def gds_layers(platform_dir):
    """LEF layer name to GDS layer and datatype, from the kit's KLayout technology."""
    with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def read_gds(path, layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu

    def shapes(name, texts=False):
        if name not in layers:
            sys.exit(f"check_abstract: the kit's layer map has no {name}")
        index = layout.find_layer(*layers[name])
        if index is None:
            return []
        found = []
        for shape in top.shapes(index).each():
            if texts and shape.is_text():
                found.append((shape.text_string, shape.text_pos.x * scale, shape.text_pos.y * scale))
            elif not texts and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                box = shape.bbox()
                found.append((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
        return found

    return top.name, shapes


# Geometry

def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def contains(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def edges_touched(box, die):
    touched = []
    if abs(box[3] - die[3]) <= TOLERANCE:
        touched.append("north")
    if abs(box[2] - die[2]) <= TOLERANCE:
        touched.append("east")
    if abs(box[1] - die[1]) <= TOLERANCE:
        touched.append("south")
    if abs(box[0] - die[0]) <= TOLERANCE:
        touched.append("west")
    return touched


# Checks

def check_outline(macro, gds_top, gds_shapes, die, failures):
    width, height = macro["size"]
    if gds_top != "dba":
        failures.add(f"GDS top cell is {gds_top}, not dba")
    outlines = gds_shapes("DIEAREA")
    if len(outlines) != 1:
        failures.add(f"GDS has {len(outlines)} die outlines, not one")
    elif not same_box(outlines[0], (0.0, 0.0, width, height)):
        failures.add(f"LEF SIZE {width} BY {height} differs from the GDS die {outlines[0]}")
    if die is not None and not same_box(die, (0.0, 0.0, width, height)):
        failures.add(f"LEF SIZE {width} BY {height} differs from the DEF die {die}")
    full = (0.0, 0.0, width, height)
    for number in range(1, 10):
        layer = f"M{number}"
        if not any(same_box(box, full) for box in macro["obstructions"].get(layer, [])):
            failures.add(f"LEF does not block {layer} over the whole die")


def check_supplies(macro, gds_shapes, def_pins, failures):
    lef_boxes = {}
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.add(f"LEF has no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.add(f"LEF pin {name} is USE {pin['use']}, not {use}")
        if pin["direction"] != "INOUT":
            failures.add(f"LEF pin {name} is DIRECTION {pin['direction']}, not INOUT")
        layers = {layer for layer, _ in pin["rects"]}
        if layers != {SUPPLY_LAYER}:
            failures.add(f"LEF pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        lef_boxes[name] = [box for layer, box in pin["rects"] if layer == SUPPLY_LAYER]
        if not lef_boxes[name]:
            failures.add(f"LEF pin {name} has no shape")
        if def_pins is not None:
            def_boxes = [box for layer, box in def_pins.get(name, {}).get("rects", []) if layer == SUPPLY_LAYER]
            unmatched = [box for box in lef_boxes[name] if not any(same_box(box, other) for other in def_boxes)]
            if unmatched or len(def_boxes) != len(lef_boxes[name]):
                failures.add(f"LEF pin {name} has {len(lef_boxes[name])} straps and the DEF {len(def_boxes)}, "
                             f"{len(unmatched)} of the LEF's not in the DEF")

    # Each supply pin shape is an M9 strap of the GDS, and each M9 strap a pin
    straps = gds_shapes(SUPPLY_LAYER)
    pin_shapes = gds_shapes(f"{SUPPLY_LAYER}.PIN")
    every = [(name, box) for name, boxes in lef_boxes.items() for box in boxes]
    for name, box in every:
        if not any(same_box(box, strap) for strap in straps):
            failures.add(f"LEF pin {name} shape {box} is no M9 strap of the GDS")
        if not any(same_box(box, shape) for shape in pin_shapes):
            failures.add(f"LEF pin {name} shape {box} is no M9 pin shape of the GDS")
    for strap in straps:
        if not any(same_box(box, strap) for _, box in every):
            failures.add(f"GDS M9 strap {strap} is not a supply pin of the LEF")

    # The GDS labels name the net of the strap they sit on
    for text, x, y in gds_shapes(f"{SUPPLY_LAYER}.LABEL", texts=True):
        if text not in lef_boxes:
            failures.add(f"GDS label {text} on M9 is no supply pin of the LEF")
        elif not any(contains(box, x, y) for box in lef_boxes[text]):
            failures.add(f"GDS label {text} at ({x:.3f}, {y:.3f}) is on no {text} strap of the LEF")
    return len(every)


def check_signal_pins(macro, rows, gds_shapes, die, failures):
    signals = {name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    listed = [row["pin"] for row in rows]
    if len(listed) != len(set(listed)):
        failures.add("the pin order lists a pin twice")
    for name in sorted(signals - set(listed)):
        failures.add(f"LEF pin {name} is not in the pin order")
    for name in sorted(set(listed) - signals):
        failures.add(f"pin order names {name}, which is no signal pin of the LEF")

    pin_shapes, labels = {}, {}
    for layer in {row["layer"] for row in rows}:
        pin_shapes[layer] = gds_shapes(f"{layer}.PIN")
        for text, x, y in gds_shapes(f"{layer}.LABEL", texts=True):
            labels.setdefault((layer, text), []).append((x, y))

    for row in rows:
        pin = macro["pins"].get(row["pin"])
        if pin is None:
            continue
        x, y = float(row["x_um"]), float(row["y_um"])
        if pin["direction"] != row["direction"].upper():
            failures.add(f"{row['pin']}: LEF DIRECTION {pin['direction']}, pin order {row['direction']}")
        boxes = [box for layer, box in pin["rects"] if layer == row["layer"]]
        if not boxes:
            failures.add(f"{row['pin']}: no LEF shape on {row['layer']}")
            continue
        box = next((box for box in boxes if contains(box, x, y)), None)
        if box is None:
            failures.add(f"{row['pin']}: ({x}, {y}) lies in no LEF shape on {row['layer']}")
            continue
        if row["edge"] not in edges_touched(box, die):
            failures.add(f"{row['pin']}: its LEF shape does not touch the {row['edge']} edge")
        if not any(same_box(box, shape) for shape in pin_shapes[row["layer"]]):
            failures.add(f"{row['pin']}: no GDS pin shape on {row['layer']} at {box}")
        if not any(contains(box, lx, ly) for lx, ly in labels.get((row["layer"], row["pin"]), [])):
            failures.add(f"{row['pin']}: no GDS label in its pin shape")


def check_pin_order(rows, def_pins, die, failures):
    """The pin order against the DEF: every signal pin once, its layer, centre, edge and place along the edge."""
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    listed = {row["pin"] for row in rows}
    for name in sorted(set(signals) - listed):
        failures.add(f"DEF pin {name} is not in the pin order")
    for name in sorted(listed - set(signals)):
        failures.add(f"pin order names {name}, which is no signal pin of the DEF")

    by_edge = {edge: [] for edge in EDGES}
    previous_edge = -1
    for row in rows:
        if row["edge"] not in EDGES:
            failures.add(f"{row['pin']}: unknown edge {row['edge']}")
            continue
        if EDGES.index(row["edge"]) < previous_edge:
            failures.add(f"{row['pin']}: the {row['edge']} edge comes after {EDGES[previous_edge]}")
        previous_edge = EDGES.index(row["edge"])
        by_edge[row["edge"]].append(row)
        pin = signals.get(row["pin"])
        if pin is None:
            continue
        if pin["direction"] != row["direction"].upper():
            failures.add(f"{row['pin']}: DEF DIRECTION {pin['direction']}, pin order {row['direction']}")
        if len(pin["rects"]) != 1:
            failures.add(f"{row['pin']}: {len(pin['rects'])} shapes in the DEF, not one")
            continue
        layer, box = pin["rects"][0]
        if layer != row["layer"]:
            failures.add(f"{row['pin']}: DEF layer {layer}, pin order {row['layer']}")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(centre[0] - float(row["x_um"])) > TOLERANCE or abs(centre[1] - float(row["y_um"])) > TOLERANCE:
            failures.add(f"{row['pin']}: DEF centre ({centre[0]:.4f}, {centre[1]:.4f}), "
                         f"pin order ({row['x_um']}, {row['y_um']})")
        if row["edge"] not in edges_touched(box, die):
            failures.add(f"{row['pin']}: its DEF shape does not touch the {row['edge']} edge")

    # West to east on the north and south edges, south to north on the others
    for edge, members in by_edge.items():
        axis = "x_um" if edge in ("north", "south") else "y_um"
        orders = [int(row["order"]) for row in members]
        if orders != list(range(1, len(members) + 1)):
            failures.add(f"{edge} edge: orders are not 1 to {len(members)} in turn")
        places = [float(row[axis]) for row in members]
        if any(later <= earlier for earlier, later in zip(places, places[1:])):
            failures.add(f"{edge} edge: pins are not in rising {axis[0]}")
    return {edge: len(members) for edge, members in by_edge.items()}


def check_same_as(macro, other, failures):
    """Size, pins and layers equal to another abstract's, for a revision that drops into its slot."""
    if macro["size"] != other["size"]:
        failures.add(f"SIZE {macro['size']} differs from the other abstract's {other['size']}")
    for name in sorted(set(macro["pins"]) ^ set(other["pins"])):
        failures.add(f"pin {name} is in only one of the two abstracts")
    for name in sorted(set(macro["pins"]) & set(other["pins"])):
        pin, twin = macro["pins"][name], other["pins"][name]
        if (pin["direction"], pin["use"]) != (twin["direction"], twin["use"]):
            failures.add(f"pin {name} is {pin['direction']} {pin['use']}, the other abstract's {twin['direction']} {twin['use']}")
        if sorted(pin["rects"]) != sorted(twin["rects"]):
            failures.add(f"pin {name} has other shapes than in the other abstract")
    layers = {layer for pin in macro["pins"].values() for layer, _ in pin["rects"]} | set(macro["obstructions"])
    other_layers = {layer for pin in other["pins"].values() for layer, _ in pin["rects"]} | set(other["obstructions"])
    if layers != other_layers:
        failures.add(f"layers {sorted(layers)} differ from the other abstract's {sorted(other_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True, help="the pin order file")
    parser.add_argument("--def", dest="def_file", help="the DEF of the release, for the pin order and the supply straps")
    parser.add_argument("--same-as", help="another abstract whose size, pins and layers this one must equal")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    failures = Failures()
    macro = read_lef(args.lef)
    with open(args.pins, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"edge", "order", "pin", "direction", "layer", "x_um", "y_um"}:
        sys.exit(f"check_abstract: {args.pins} has no rows or other columns")
    die, def_pins = read_def(args.def_file) if args.def_file else (None, None)
    gds_top, gds_shapes = read_gds(args.gds, gds_layers(args.platform))
    outline = (0.0, 0.0) + macro["size"]

    check_outline(macro, gds_top, gds_shapes, die, failures)
    straps = check_supplies(macro, gds_shapes, def_pins, failures)
    check_signal_pins(macro, rows, gds_shapes, outline, failures)
    counts = check_pin_order(rows, def_pins, die, failures) if def_pins is not None else None
    if args.same_as:
        check_same_as(macro, read_lef(args.same_as), failures)

    width, height = macro["size"]
    print(f"check_abstract: SIZE {width} BY {height}, {straps} supply straps on {SUPPLY_LAYER}, "
          f"{len(rows)} signal pins" + (", by edge " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) if counts else ""))
    if not args.def_file:
        print("check_abstract: no DEF given, so the pin order was not compared with it")
    if args.same_as:
        print(f"check_abstract: size, {len(macro['pins'])} pins and layers compared with {args.same_as}")
    for text in failures.items[:50]:
        print(f"check_abstract: FAIL {text}")
    if len(failures.items) > 50:
        print(f"check_abstract: ... and {len(failures.items) - 50} more")
    if failures.items:
        print(f"check_abstract: fail, {len(failures.items)} faults")
        sys.exit(1)
    print("check_abstract: pass")


if __name__ == "__main__":
    main()
