#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: outline, SLVT share, clock trees, overflow.

A released layout that misses a target after three attempts keeps the miss,
listed in a table of listed misses (--misses, signoff/target_misses.csv) for
its configuration (--config), with the released figure and the reason. The
target and its limit stay as they are: the miss is printed as MISS with its
reason, and is counted as a failure unless its figure is no worse than the
listed one. A listed target that now passes is printed as a pass with a
note. An unreadable table, or a row without a figure or a reason, fails the
check.
"""
import argparse
import csv
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# Targets of the requirements. The starting utilization (--utilization) and
# the aspect ratio (die_aspect of the settings) are the configuration's: 46%
# at 1.5:1 for dba, 55% at 1.25:1 for dba_compact.
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
SLVT_SHARE_MAX = 0.32

# Clock trees, in ps, at each corner without the OCV derates (see the plan's
# clock targets). Skew counts the registers, gated or not. Insertion counts
# every sink, and is held to a third of the grade's compute period, which
# the caller passes (--period-ns). The SRAM clock pins are planned ahead of
# the registers' mean.
SKEW_MAX = 40.0
INSERTION_SHARE = 1.0 / 3
SRAM_AHEAD = (20.0, 70.0)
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
    wanted = settings["utilization_target"]
    report("utilization", f"{100 * utilization:.1f} %",
           f"{100 * (wanted - UTILIZATION_TOLERANCE):.0f} to {100 * (wanted + UTILIZATION_TOLERANCE):.0f} %",
           abs(utilization - wanted) <= UTILIZATION_TOLERANCE + 1e-9)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Missing(f"{path} has no DIEAREA")
    x0, y0, x1, y1 = (float(value) / dbu for value in die.groups())
    aspect = (x1 - x0) / (y1 - y0)
    wanted = float(settings["die_aspect"])
    report("aspect_ratio", f"{aspect:.3f}", f"{wanted} within {100 * ASPECT_TOLERANCE:.0f}%",
           abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted)
    fixed = (float(settings["die_width"]), float(settings["die_height"]))
    report("die", f"{x1 - x0:.3f} x {y1 - y0:.3f} um", f"{fixed[0]:.3f} x {fixed[1]:.3f} um",
           abs(x1 - x0 - fixed[0]) <= 0.0005 and abs(y1 - y0 - fixed[1]) <= 0.0005)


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


def read_arrivals(path):
    """Rows of clock, class, pin and arrival from the flow's clock report."""
    text = read(path, "clock arrival report")
    lines = text.splitlines()
    if not lines or lines[0].strip() != "clock,class,pin,arrival_ps":
        raise Missing(f"{path} is not a clock arrival report")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 1)
        head = fields[0].split(",", 2)
        if len(fields) != 2 or len(head) != 3:
            raise Missing(f"{path} line {number} cannot be read")
        try:
            rows.append((head[0], head[1], head[2], float(fields[1])))
        except ValueError:
            raise Missing(f"{path} line {number} cannot be read")
    return rows


def check_clocks(paths, period_ns, report):
    if not paths:
        raise Missing("no clock arrival report (build/CONFIG/clock_final_*.csv)")
    insertion_max = INSERTION_SHARE * 1000.0 * period_ns
    corners = {os.path.basename(path).rsplit("_", 1)[-1].split(".")[0] for path in paths}
    for corner in ("ss", "ff"):
        if corner not in corners:
            raise Missing(f"the clock arrival report of {corner} is missing")
    for path in paths:
        corner = os.path.basename(path).rsplit("_", 1)[-1].split(".")[0]
        rows = read_arrivals(path)
        for clock in CLOCKS:
            registers = [time for name, kind, _, time in rows if name == clock and kind in ("register", "gated")]
            every = [time for name, _, _, time in rows if name == clock]
            if not registers:
                report(f"{clock}_skew_{corner}", "-", f"<= {SKEW_MAX:.0f} ps", False, f"no registers in {path}")
                continue
            skew = max(registers) - min(registers)
            report(f"{clock}_skew_{corner}", f"{skew:.1f} ps ({min(registers):.1f} to {max(registers):.1f})",
                   f"<= {SKEW_MAX:.0f} ps", skew <= SKEW_MAX)
            if corner == "ss":
                report(f"{clock}_insertion_{corner}", f"{max(every):.1f} ps", f"<= {insertion_max:.0f} ps",
                       max(every) <= insertion_max)
            srams = [time for name, kind, _, time in rows if name == clock and kind == "sram"]
            if clock == "clk" and corner == "ss":
                if not srams:
                    report("sram_clock_ss", "-", f"{SRAM_AHEAD[0]:.0f} to {SRAM_AHEAD[1]:.0f} ps ahead", False,
                           f"no SRAM clock pins in {path}")
                    continue
                mean = sum(registers) / len(registers)
                ahead = [mean - time for time in srams]
                report("sram_clock_ss", f"{min(ahead):.1f} to {max(ahead):.1f} ps ahead",
                       f"{SRAM_AHEAD[0]:.0f} to {SRAM_AHEAD[1]:.0f} ps ahead",
                       SRAM_AHEAD[0] <= min(ahead) and max(ahead) <= SRAM_AHEAD[1])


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
        raise Missing("no overflow report")
    groups = overflow_figures(read(path, "overflow report"))
    for group in ("arrays", "pass_bus"):
        name = f"overflow_{group}"
        if group not in groups:
            report(name, "-", "0", False, f"not in {path}")
        else:
            report(name, str(groups[group]), "0", groups[group] == 0)


def read_misses(path, config):
    """Listed misses of config: target -> (figure, reason)."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Missing(f"the table of listed misses {path} cannot be read: {error.strerror}")
    misses = {}
    with handle:
        rows = csv.reader(line for line in handle if line.strip() and not line.startswith("#"))
        header = next(rows, None)
        if header != ["config", "target", "figure", "reason"]:
            raise Missing(f"{path}: the first row must be config,target,figure,reason")
        for row in rows:
            if len(row) != 4 or not row[3].strip():
                raise Missing(f"{path}: the row {','.join(row)} has no reason")
            try:
                figure = float(row[2])
            except ValueError:
                raise Missing(f"{path}: the row {','.join(row)} has no figure")
            if row[0] == config:
                if row[1] in misses:
                    raise Missing(f"{path}: {row[1]} of {config} is listed twice")
                misses[row[1]] = (figure, row[3].strip())
    return misses


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True,
                        help="the grade's compute period, from its configuration (scripts/config.py)")
    parser.add_argument("--floorplan", required=True, help="the floorplan's DEF")
    parser.add_argument("--cells", required=True, help="final netlist or DEF")
    parser.add_argument("--clock-arrivals", action="append", default=[],
                        help="clock arrival report of a corner (clock_final_CORNER.csv), once for each")
    parser.add_argument("--overflow-report", required=True, help="the route step's overflow table")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--overlay", action="append", default=[], help="a configuration's own settings, read after --settings")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="the starting utilization wanted")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--misses", help="table of listed misses (config,target,figure,reason)")
    parser.add_argument("--config", help="the configuration whose listed misses apply (with --misses)")
    args = parser.parse_args(argv)
    if bool(args.misses) != bool(args.config):
        parser.error("--misses and --config go together")

    failures = []
    missed = []
    misses = {}
    if args.misses:
        try:
            misses = read_misses(args.misses, args.config)
        except Missing as missing:
            print(f"{'listed_misses':18s} {'-':28s} limit {'-':18s} FAIL  {missing}")
            failures.append("listed_misses")

    def report(name, value, limit, passed, note=""):
        verdict = "PASS" if passed else "FAIL"
        if name in misses:
            figure, reason = misses[name]
            if passed:
                note = (note + "  " if note else "") + f"listed as a miss of {args.config}, now met"
            else:
                number = re.match(r"\s*(-?\d+(?:\.\d+)?)", value)
                if number and float(number.group(1)) <= figure:
                    verdict = "MISS"
                    note = (note + "  " if note else "") + f"listed miss of {args.config} (released {figure:g}): {reason}"
                    missed.append(f"{name} {value.split(' (')[0]}")
                else:
                    note = (note + "  " if note else "") + f"worse than the listed miss of {args.config} ({figure:g})"
        print(f"{name:18s} {value:28s} limit {limit:18s} {verdict}{'  ' + note if note else ''}")
        if verdict == "FAIL":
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
        for overlay in args.overlay:
            settings.update(read_settings(overlay))
        settings["utilization_target"] = args.utilization
    except (Missing, OSError) as missing:
        sizes, settings = None, None
        report("outline", "-", "-", False, str(missing))
    if sizes is not None:
        guarded("outline", check_outline, args.floorplan, settings, sizes)
    guarded("slvt_share", check_slvt, args.cells)
    if not args.period_ns > 0:
        parser.error("--period-ns must be a positive period")
    guarded("clocks", check_clocks, args.clock_arrivals, args.period_ns)
    guarded("overflow", check_overflow, args.overflow_report)

    summary = f"{len(failures)} failures" if failures or missed else "pass"
    if missed:
        summary += f"; {len(missed)} listed miss{'es' if len(missed) > 1 else ''} ({', '.join(missed)}), not met"
    print("check_targets: " + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
