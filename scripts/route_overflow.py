#!/usr/bin/env python3
"""Global-route overflow over the whole die, the insertion arrays and the pass bus."""
import argparse
import os
import re
import sys

ARRAYS = ["bid_array", "ask_array"]
PASS_STAGES = ["pass_stage1", "pass_stage2"]


def read_congestion(path):
    """Gcells of the router's congestion report: (x1, y1, x2, y2, overflow) in um."""
    cells = []
    overflow = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            overflow = None
        elif line.startswith("comment:"):
            match = re.search(r"congestion:\s*(\d+)", line)
            overflow = int(match.group(1)) if match else None
        elif line.startswith("bbox"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
            if overflow is None or len(numbers) != 4:
                sys.exit(f"route_overflow.py: cannot read the entry ending '{line}' in {path}")
            cells.append((*numbers, overflow))
            overflow = None
    return cells


def read_layout(path):
    """Regions by name, the die and the pass bus pins, from a DEF."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(n) / dbu for n in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    regions = {}
    block = re.search(r"^REGIONS\b.*?;\n(.*?)^END REGIONS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", block.group(1) if block else "", re.M):
        regions[match.group(1)] = [float(v) / dbu for v in match.groups()[1:]]
    pins = re.search(r"^PINS\b.*?;\n(.*?)^END PINS", text, re.M | re.S)
    heights = []
    for match in re.finditer(r"^\s*-\s+(pass_\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*\S+\s+(\S+)\s*\)", pins.group(1) if pins else "", re.M | re.S):
        heights.append(float(match.group(2)) / dbu)
    return die, regions, heights


def overlaps(cell, box):
    return cell[0] < box[2] and box[0] < cell[2] and cell[1] < box[3] and box[1] < cell[3]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("def_file", help="DEF of the routed design, for its regions and pins")
    parser.add_argument("--require-zero", action="store_true", help="exit 1 when any overflow is left")
    parser.add_argument("--absent-is-clean", action="store_true",
                        help="the caller removed the report before routing, so a missing one means no congested gcell")
    args = parser.parse_args(argv)

    # The router writes the report only when some gcell overflows.
    if not os.path.exists(args.report) and not args.absent_is_clean:
        sys.exit(f"route_overflow.py: no report {args.report}")
    cells = read_congestion(args.report) if os.path.exists(args.report) else []
    die, regions, heights = read_layout(args.def_file)
    missing = [name for name in ARRAYS + PASS_STAGES if name not in regions]
    if missing:
        sys.exit(f"route_overflow.py: no region {', '.join(missing)} in {args.def_file}")
    if not heights:
        sys.exit(f"route_overflow.py: no pass bus pin in {args.def_file}")

    # The pass bus runs at the height of its edge pins across the whole die,
    # and climbs into its two stage regions.
    band = [die[0], min(heights), die[2], max(heights)]
    areas = {name: [regions[name]] for name in ARRAYS}
    areas["pass_bus"] = [band] + [regions[name] for name in PASS_STAGES]

    total = sum(cell[4] for cell in cells)
    print(f"{'area':<12}{'overflow':>10}{'gcells':>8}")
    print(f"{'die':<12}{total:>10}{len(cells):>8}")
    in_areas = 0
    for name, boxes in areas.items():
        hit = [cell for cell in cells if any(overlaps(cell, box) for box in boxes)]
        overflow = sum(cell[4] for cell in hit)
        in_areas += overflow
        print(f"{name:<12}{overflow:>10}{len(hit):>8}")
    print(f"pass bus band: y {band[1]:.2f} to {band[3]:.2f} um, with {' and '.join(PASS_STAGES)}")
    for cell in cells:
        print(f"over by {cell[4]}: ({cell[0]:.2f} {cell[1]:.2f}) ({cell[2]:.2f} {cell[3]:.2f}) um")
    if args.require_zero and total:
        print(f"route_overflow.py: {total} tracks of overflow, {in_areas} of them over the arrays and the pass bus")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
