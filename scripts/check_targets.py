#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: outline, SLVT share, clock trees, overflow."""
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# Targets of the requirements
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SLVT_SHARE_MAX = 0.32

# Clock trees, in ps. The skew bound is the one the tree is built to, which
# keeps the port registers near the mean arrival that the port budgets count
# from. Insertion is held to a third of the clk period so that 5% OCV on the
# tree stays under 16 ps.
SKEW_MAX = 40.0
INSERTION_MAX = 943.0 / 3
CLOCKS = ("clk", "hclk")

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Missing(Exception):
    pass


def read(path, what):
    if not path or not os.path.isfile(path):
        raise Missing(f"{what} {path or '(none)'} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path, "LEF")
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_components(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Missing("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def netlist_components(text):
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [(name, master) for master, name in found if master not in keywords]


def check_outline(path, settings, sizes, report):
    """Die aspect from DIEAREA, core from the rows, cells from the components, with scan flops at their scan size."""
    text = read(path, "floorplan DEF")
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y, across, step = found.groups()
        rows.append((float(x) / dbu, float(y) / dbu, (float(x) + int(across) * float(step)) / dbu))
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])} - {0.0})
    if not heights:
        raise Missing(f"{path} has fewer than two rows")
    rows = [(x, y, east, y + heights[0]) for x, y, east in rows]
    west, south = min(r[0] for r in rows), min(r[1] for r in rows)
    east, north = max(r[2] for r in rows), max(r[3] for r in rows)
    core = (east - west) * (north - south)

    scan_flop = settings["scan_flop"]
    keep = settings["scan_keep_plain"].split()
    area = 0.0
    unknown = set()
    for name, master in def_components(text):
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("DFFHQN") and not any(stage in name for stage in keep):
            master = scan_flop
        if not master.startswith(PHYSICAL):
            area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise Missing(f"no LEF size for {', '.join(sorted(unknown)[:5])}")

    utilization = area / core
    report("utilization", f"{100 * utilization:.1f} %",
           f"{100 * (UTILIZATION - UTILIZATION_TOLERANCE):.0f} to {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f} %",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Missing(f"{path} has no DIEAREA")
    x0, y0, x1, y1 = (float(value) / dbu for value in die.groups())
    aspect = (x1 - x0) / (y1 - y0)
    report("aspect_ratio", f"{aspect:.3f}", f"{ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%",
           abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT)


def check_slvt(path, report):
    text = read(path, "final netlist or DEF")
    components = def_components(text) if re.search(r"^COMPONENTS", text, re.M) else netlist_components(text)
    cells = [master for name, master in components
             if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    if not cells:
        raise Missing(f"{path} holds no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    report("slvt_share", f"{100 * share:.1f} % ({slvt} of {len(cells)})", f"<= {100 * SLVT_SHARE_MAX:.0f} %",
           share <= SLVT_SHARE_MAX)


def clock_figures(text):
    """Insertion and skew of each clock, from report_clock_latency or report_clock_skew."""
    figures = {}
    for block in re.split(r"^(?=Clock\s+\S+\s*$)", text, flags=re.M):
        head = re.match(r"Clock\s+(\S+)\s*$", block, re.M)
        if not head:
            continue
        clock = figures.setdefault(head.group(1), {})
        for found in re.finditer(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", block, re.M):
            clock["insertion"] = max(clock.get("insertion", 0.0), float(found.group(2)))
        for found in re.finditer(r"^\s*(-?[\d.]+)\s+skew\s*$", block, re.M):
            clock["skew"] = max(clock.get("skew", 0.0), float(found.group(1)))
        source = re.search(r"^\s*(-?[\d.]+)\s+source latency\s+\S", block, re.M)
        target = re.search(r"^\s*(-?[\d.]+)\s+target latency\s+\S", block, re.M)
        if source and target and "skew" not in clock:
            late, early = float(source.group(1)), -float(target.group(1))
            clock["skew"] = abs(late - early)
            clock["insertion"] = max(clock.get("insertion", 0.0), late, early)
    return figures


def check_clocks(paths, report):
    if not paths:
        raise Missing("no clock report (build/logs/*clock*.rpt)")
    figures = {}
    for path in paths:
        for clock, values in clock_figures(read(path, "clock report")).items():
            for key, value in values.items():
                figures.setdefault(clock, {})[key] = max(figures.get(clock, {}).get(key, value), value)
    for clock in CLOCKS:
        values = figures.get(clock, {})
        for key, limit in (("skew", SKEW_MAX), ("insertion", INSERTION_MAX)):
            name = f"{clock}_{key}"
            if key not in values:
                report(name, "-", f"<= {limit:.0f} ps", False, f"not in {', '.join(paths)}")
            else:
                report(name, f"{values[key]:.1f} ps", f"<= {limit:.0f} ps", values[key] <= limit)


def overflow_figures(text):
    """Overflow over the arrays and the pass bus: a table with an overflow column, lines
    that name a region and its overflow, or JSON."""
    groups = {}
    try:
        data = json.loads(text)
    except ValueError:
        data = None
    items = []
    if isinstance(data, dict):
        items = [(str(key), value.get("overflow") if isinstance(value, dict) else value) for key, value in data.items()]
    else:
        column = None
        for line in text.splitlines():
            words = line.split()
            if column is None and "overflow" in words and not re.search(r"\d", line):
                column = words.index("overflow")
                continue
            if column is not None and len(words) > column:
                items.append((words[0], words[column]))
                continue
            after = re.search(r"overflow\D*?(\d+)", line, re.I)
            numbers = re.findall(r"(?<![\w.])(\d+)(?![\w.])", line)
            items.append((line, after.group(1) if after else numbers[0] if numbers else None))
    for label, value in items:
        label = label.lower()
        group = "arrays" if "array" in label else "pass_bus" if "pass" in label else None
        if group is None or value is None:
            continue
        try:
            groups[group] = max(groups.get(group, 0), int(value))
        except (TypeError, ValueError):
            continue
    return groups


def check_overflow(path, report):
    if not path:
        raise Missing("no overflow report (build/logs/*overflow*.rpt)")
    groups = overflow_figures(read(path, "overflow report"))
    for group in ("arrays", "pass_bus"):
        name = f"overflow_{group}"
        if group not in groups:
            report(name, "-", "0", False, f"not in {path}")
        else:
            report(name, str(groups[group]), "0", groups[group] == 0)


def latest(pattern):
    found = sorted(glob.glob(pattern), key=os.path.getmtime)
    return found[-1] if found else None


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/dba/floorplan.def")
    parser.add_argument("--cells", default="build/dba/final/dba.v", help="final netlist or DEF")
    parser.add_argument("--clock-report", action="append", help="default: build/logs/*clock*.rpt")
    parser.add_argument("--overflow-report", help="default: the newest build/logs/*overflow*.rpt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args(argv)

    failures = []

    def report(name, value, limit, passed, note=""):
        verdict = "PASS" if passed else "FAIL"
        print(f"{name:18s} {value:28s} limit {limit:18s} {verdict}{'  ' + note if note else ''}")
        if not passed:
            failures.append(name)

    def guarded(name, check, *check_args):
        try:
            check(*check_args, report)
        except Missing as missing:
            report(name, "-", "-", False, str(missing))

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) +
                  glob.glob(os.path.join(args.platform, "lef", "fakeram_256x*.lef")))
    try:
        sizes = lef_sizes(lefs)
        settings = read_settings(args.settings)
    except (Missing, OSError) as missing:
        sizes, settings = None, None
        report("outline", "-", "-", False, str(missing))
    if sizes is not None:
        guarded("outline", check_outline, args.floorplan, settings, sizes)
    guarded("slvt_share", check_slvt, args.cells)
    clock_reports = args.clock_report or sorted(glob.glob("build/logs/*clock*.rpt"))
    guarded("clocks", check_clocks, clock_reports)
    guarded("overflow", check_overflow, args.overflow_report or latest("build/logs/*overflow*.rpt"))

    print("check_targets: " + (f"{len(failures)} failures" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
