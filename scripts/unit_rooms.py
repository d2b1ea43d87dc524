#!/usr/bin/env python3
"""Where each unit's cells were placed, against the unit's own room.

    unit_rooms.py FINAL.def UNIT_BOXES.tsv SETTINGS.tcl [--csv FILE]
"""
import argparse
import collections
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_origins  # noqa: E402
import power_table  # noqa: E402
import unit_areas  # noqa: E402
from cell_origins import Failure  # noqa: E402

ROTATED = ("E", "W", "FE", "FW")
LEFT_OUT = ("spare", "physical", "macro")

COLUMNS = ["unit", "fenced", "cells", "area_um2", "own_cells_pct", "own_area_pct", "other_cells_pct",
           "other_area_pct", "largest_other", "largest_other_cells_pct", "outside_cells_pct", "outside_area_pct",
           "extent_x1", "extent_y1", "extent_x2", "extent_y2", "core_x1", "core_y1", "core_x2", "core_y2",
           "core_held_pct", "room_x1", "room_y1", "room_x2", "room_y2", "room_boxes"]

LEGEND = [
    "A cell is in a room when its centre lies in one of the room's boxes.",
    "Extent is the bounding box of the cells' outlines, 5-95% the box from the 5th to the 95th percentile",
    "of the centres in x and in y (held is the share of cells inside it), room the bounding box of the boxes.",
]


def readable(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    if not os.access(path, os.R_OK):
        raise Failure(f"{what} {path} is not readable")
    return path


def read_boxes(path, known):
    """Boxes and fence flag of every unit, in the order the file gives them."""
    boxes = collections.defaultdict(list)
    fenced = {}
    with open(readable(path, "unit boxes"), errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("0", "1"):
                raise Failure(f"{path} line {line_number} is unparsed: {line.strip()[:80]!r}")
            unit = fields[0]
            try:
                x1, y1, x2, y2 = (float(field) for field in fields[3:])
            except ValueError:
                raise Failure(f"{path} line {line_number} holds a coordinate that is no number: {line.strip()[:80]!r}")
            if not (x1 < x2 and y1 < y2):
                raise Failure(f"{path} line {line_number}: the box of {unit} is empty or reversed")
            if unit not in known:
                raise Failure(f"{path} line {line_number}: unit {unit} is not in the settings' unit_prefixes")
            if fenced.setdefault(unit, fields[2] == "1") != (fields[2] == "1"):
                raise Failure(f"{path} line {line_number}: {unit} has both fenced and open boxes")
            boxes[unit].append((x1, y1, x2, y2))
    if not boxes:
        raise Failure(f"{path} holds no boxes")
    return boxes, fenced


def outline(component, size):
    width, height = size
    if component.orient in ROTATED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def inside(boxes, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def percentile(values, share):
    """Nearest rank of sorted values, taken outward so that the range holds at least the share."""
    position = share * (len(values) - 1)
    return values[math.floor(position) if share < 0.5 else math.ceil(position)]


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def percent(part, whole):
    return 100.0 * part / whole if whole else None


def unit_row(unit, cells, boxes, fenced, order):
    """One row of the table from the (outline, area) of every placed cell of the unit."""
    area = sum(cell_area for box, cell_area in cells)
    own = [0, 0.0]
    others = collections.defaultdict(lambda: [0, 0.0])
    centres = []
    for (x1, y1, x2, y2), cell_area in cells:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        centres.append((x, y))
        if inside(boxes.get(unit, []), x, y):
            own[0] += 1
            own[1] += cell_area
            continue

        # Rooms of different units are not expected to overlap, and where
        # they do the unit that comes first in the settings takes the cell.
        holder = next((other for other in order if other != unit and inside(boxes.get(other, []), x, y)), None)
        if holder:
            others[holder][0] += 1
            others[holder][1] += cell_area

    count = len(cells)
    other_cells = sum(found[0] for found in others.values())
    other_area = sum(found[1] for found in others.values())
    largest = max(others, key=lambda other: (others[other][0], -order.index(other))) if others else ""

    xs = sorted(x for x, y in centres)
    ys = sorted(y for x, y in centres)
    core = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
    held = sum(1 for x, y in centres if inside([core], x, y))
    extent = bounding([box for box, cell_area in cells])
    has_room = unit in boxes
    room = bounding(boxes[unit]) if has_room else (None,) * 4
    return {
        "unit": unit, "fenced": ("yes" if fenced[unit] else "no") if has_room else "-",
        "cells": count, "area_um2": area,
        "own_cells_pct": percent(own[0], count) if has_room else None,
        "own_area_pct": percent(own[1], area) if has_room else None,
        "other_cells_pct": percent(other_cells, count), "other_area_pct": percent(other_area, area),
        "largest_other": largest, "largest_other_cells_pct": percent(others[largest][0], count) if largest else None,
        "outside_cells_pct": percent(count - own[0] - other_cells, count),
        "outside_area_pct": percent(area - own[1] - other_area, area),
        "extent_x1": extent[0], "extent_y1": extent[1], "extent_x2": extent[2], "extent_y2": extent[3],
        "core_x1": core[0], "core_y1": core[1], "core_x2": core[2], "core_y2": core[3],
        "core_held_pct": percent(held, count),
        "room_x1": room[0], "room_y1": room[1], "room_x2": room[2], "room_y2": room[3],
        "room_boxes": len(boxes.get(unit, [])),
    }


def number(value, width, digits=1):
    return f"{'-':>{width}s}" if value is None else f"{value:{width}.{digits}f}"


def box_text(row, group):
    return "".join(number(row[f"{group}_{axis}"], size) for axis, size in (("x1", 7), ("y1", 6), ("x2", 7), ("y2", 6)))


def format_table(rows, left_out, details, unplaced, empty):
    width = max(len(row["unit"]) for row in rows) + 2
    lines = [f"{'':{width}s}{'':25s}{'own room':>14s}{'other rooms':>16s}{'largest other':>19s}{'no room':>14s}",
             f"{'unit':{width}s}{'fenced':>7s}{'cells':>8s}{'um2':>10s}{'cells%':>7s}{'area%':>7s}"
             f"{'cells%':>9s}{'area%':>7s}{'room':>12s}{'cells%':>7s}{'cells%':>7s}{'area%':>7s}"]
    for row in rows:
        largest = f"{row['largest_other']:>12s}{number(row['largest_other_cells_pct'], 7)}" \
            if row["largest_other"] else f"{'-':>12s}{'':7s}"
        lines.append(f"{row['unit']:{width}s}{row['fenced']:>7s}{row['cells']:8d}{row['area_um2']:10.1f}"
                     f"{number(row['own_cells_pct'], 7)}{number(row['own_area_pct'], 7)}"
                     f"{number(row['other_cells_pct'], 9)}{number(row['other_area_pct'], 7)}{largest}"
                     f"{number(row['outside_cells_pct'], 7)}{number(row['outside_area_pct'], 7)}")

    # Extents in um
    axes = f"{'x1':>7s}{'y1':>6s}{'x2':>7s}{'y2':>6s}"
    lines += ["", f"{'':{width}s}{'extent':>26s}{'5-95%':>26s}{'':7s}{'room':>26s}",
              f"{'unit':{width}s}{axes}{axes}{'held%':>7s}{axes}{'boxes':>7s}"]
    for row in rows:
        line = f"{row['unit']:{width}s}{box_text(row, 'extent')}{box_text(row, 'core')}"
        line += f"{number(row['core_held_pct'], 7)}{box_text(row, 'room')}{row['room_boxes']:7d}"
        lines.append(line)

    # Cells left out
    lines.append("")
    labels = {"spare": "spare cells", "physical": "physical-only cells (fill, taps, end caps, decaps)",
              "macro": "macros"}
    for key in LEFT_OUT:
        cells, area = left_out[key]
        lines.append(f"left out: {cells:,d} {labels[key]}, {area:.1f} um2{details[key]}")
    if empty:
        lines.append(f"rooms that hold no placed cell of their unit: {', '.join(empty)}")
    if unplaced:
        lines.append(f"not placed, so left out: {len(unplaced):,d} cells ({', '.join(sorted(unplaced)[:5])})")
    return lines


def write_csv(path, rows, left_out):
    handle = sys.stdout if path == "-" else open(path, "w", newline="")
    writer = csv.writer(handle)
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow(["" if row[key] is None else round(row[key], 3) if isinstance(row[key], float) else row[key]
                         for key in COLUMNS])
    for key in LEFT_OUT:
        cells, area = left_out[key]
        writer.writerow([key, "", cells, round(area, 3)] + [""] * (len(COLUMNS) - 4))
    if handle is not sys.stdout:
        handle.close()


def complete(path):
    """Fail on a DEF cut off before its END DESIGN."""
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 256))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        raise Failure(f"{path} does not end with END DESIGN, so it is cut off")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("boxes", help="unit_boxes.tsv of the regions step")
    parser.add_argument("settings", help="flow/settings_NAME.tcl, with unit_prefixes")
    parser.add_argument("--lef", action="append", help="default: the kit's cell and SRAM LEFs")
    parser.add_argument("--csv", metavar="FILE", help="write the table as CSV to FILE, or - for standard output")
    args = parser.parse_args(argv)

    try:
        try:
            prefixes = unit_areas.unit_prefixes(readable(args.settings, "settings"))
        except SystemExit as error:
            raise Failure(str(error))
        order = list(dict.fromkeys(unit for prefix, unit in prefixes))
        boxes, fenced = read_boxes(args.boxes, order)

        classes, pins, sizes = cell_origins.read_lefs(args.lef or cell_origins.default_lefs())
        complete(readable(args.def_file, "DEF"))
        try:
            components, nets, _ = cell_origins.read_def(args.def_file)
        except (ValueError, IndexError) as error:
            raise Failure(f"{args.def_file} holds an unparsed component: {error}")
        missing = sorted({component.master for component in components.values()} - set(sizes))
        if missing:
            raise Failure(f"no LEF size for {', '.join(missing[:5])}")

        masters = {name: component.master for name, component in components.items()}
        connections = cell_origins.Connections(nets, masters, classes, pins)
        units = power_table.assign_units(components, connections, classes, prefixes, list(components))
    except Failure as failure:
        print(f"unit_rooms: {failure}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"unit_rooms: {error}", file=sys.stderr)
        return 1

    # Cells by unit, with spares, physical cells and macros set aside
    cells = collections.defaultdict(list)
    left_out = {key: [0, 0.0] for key in LEFT_OUT}
    owners = collections.Counter()
    spares_by_name = 0
    unplaced = []
    for name, component in components.items():
        unit = units[name]
        width, height = sizes[component.master]
        if classes.get(component.master) == "BLOCK":
            owners[unit] += 1
            unit = "macro"
        if unit in LEFT_OUT:
            left_out[unit][0] += 1
            left_out[unit][1] += width * height
            spares_by_name += unit == "spare" and name.startswith(power_table.SPARE)
            continue
        if component.status == "UNPLACED":
            unplaced.append(name)
            continue
        cells[unit].append((outline(component, (width, height)), width * height))
    if not cells:
        print(f"unit_rooms: {args.def_file} holds no placed cells of a unit", file=sys.stderr)
        return 1

    spare_buffers = left_out["spare"][0] - spares_by_name
    details = {
        "spare": f" ({spares_by_name:,d} by name, {spare_buffers:,d} buffers that serve spares alone)",
        "physical": "",
        "macro": " (" + ", ".join(f"{unit} {owners[unit]}" for unit in order if unit in owners) + ")"
        if owners else "",
    }

    rows = [unit_row(unit, cells[unit], boxes, fenced, order) for unit in order if cells[unit]]
    empty = [unit for unit in order if unit in boxes and not cells[unit]]
    if args.csv != "-":
        print(f"Placed cells by unit and room, {args.def_file}")
        print("\n".join(format_table(rows, left_out, details, unplaced, empty)))
        print()
        print("\n".join(LEGEND))
    if args.csv:
        try:
            write_csv(args.csv, rows, left_out)
        except OSError as error:
            print(f"unit_rooms: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
