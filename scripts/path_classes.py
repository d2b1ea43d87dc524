#!/usr/bin/env python3
"""Worst setup slack by path class, from sign-off's timing table of one mode and corner.

    path_classes.py OUT/timing/func/SS/sta.tsv [--under PS] [--rst FILE]

Sign-off writes one 'slack' row for each endpoint, with the startpoint of its worst
path. Each row goes to the first class below whose rule matches, so a class counts
the endpoints whose worst path is of that class. The table gives each class's
endpoints, its worst slack with that path, and how many endpoints lie under PS
(110 by default: the slack that the 1.2 GHz grade takes from a 1.06 GHz path).
A row that can't be read fails the script, and so does a table without slack rows.
"""
import argparse
import re
import sys

HANDSHAKES = ("u_csr.apply_req", "u_csr.snap_req", "u_cfg.apply_ack", "u_cfg.snap_ack")


def is_crossing(end, start):
    """A path that the SDC bounds as a crossing: held data into the other
    domain, a handshake into its synchronizer, or rst_n into its own."""
    return ((start.startswith("u_csr.hold_") and end.startswith("u_cfg."))
            or (start.startswith("u_cfg.snap_hold") and end.startswith("u_csr."))
            or (start.startswith(HANDSHAKES) and ".sync_first" in end)
            or (start == "rst_n" and end.startswith("u_reset_sync.sync_first")))


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# (class, rule on endpoint and startpoint), first match wins
CLASSES = [
    ("crossings", is_crossing),
    ("pub_ready to the publish registers", lambda end, start: start == "pub_ready"),
    ("update port paths", lambda end, start: (is_port(start) and start.startswith("upd_"))
        or (is_port(end) and end.startswith("upd_"))),
    ("publish outputs", lambda end, start: is_port(end) and end.startswith("pub_")),
    ("pass bus", lambda end, start: end.startswith("u_pass.") or start.startswith("u_pass.")
        or (is_port(start) and start.startswith("pass_")) or (is_port(end) and end.startswith("pass_"))),
    ("AHB and fabric ports", lambda end, start: (is_port(start) and start.startswith(("ahb_", "hresetn")))
        or (is_port(end) and end.startswith("ahb_"))),
    ("scan and reset ports", lambda end, start: (is_port(start) and start.startswith(("scan_", "rst_n")))
        or (is_port(end) and end.startswith("scan_"))),
    ("macro reads", lambda end, start: "u_macro/rd_out" in start),
    ("macro writes", lambda end, start: "u_macro/" in end),
    ("insertion cell neighbor link", lambda end, start: end.startswith("u_front.g_array[")
        and start.startswith("u_front.g_array[")),
    ("array feed (ladder to first cell)", lambda end, start: end.startswith("u_front.g_array[")),
    ("sweep products and dividers", lambda end, start: end.startswith("u_sweep.")),
    ("cross products and dividers", lambda end, start: end.startswith("u_cross.")),
    ("publish registers", lambda end, start: end.startswith("u_publish.")),
    ("front end (ingress, ladders, scheduler)", lambda end, start: end.startswith("u_front.")),
    ("configuration and counters", lambda end, start: end.startswith(("u_cfg.", "u_csr."))),
    ("other", lambda end, start: True),
]


def read_slacks(path):
    rows = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path} line {number}: a slack row with {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise ValueError(f"{path} line {number}: slack {fields[4]!r} is no number")
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path} has no setup slack rows")
    return rows


def classify(rows):
    table = {name: [] for name, _ in CLASSES}
    for slack, end, start in rows:
        for name, rule in CLASSES:
            if rule(end, start):
                table[name].append((slack, end, start))
                break
    return table


def short(name):
    return re.sub(r"\$\S*", "", name)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--under", type=float, default=110.0, help="count endpoints under this slack, in ps")
    parser.add_argument("--rst", help="write the table as reStructuredText too")
    args = parser.parse_args(argv)
    try:
        table = classify(read_slacks(args.tsv))
    except (OSError, ValueError) as error:
        sys.exit(f"path_classes: {error}")
    lines = []
    for name, _ in CLASSES:
        entries = table[name]
        if not entries:
            lines.append((name, 0, None, 0, "-"))
            continue
        worst = min(entries)
        under = sum(1 for slack, _, _ in entries if slack < args.under)
        lines.append((name, len(entries), worst[0], under, f"{short(worst[2])} -> {short(worst[1])}"))
    print(f"{'class':42s} {'ends':>6s} {'worst ps':>9s} {'< ' + format(args.under, 'g'):>7s}  worst path")
    for name, count, worst, under, path in lines:
        shown = f"{worst:9.1f}" if worst is not None else f"{'-':>9s}"
        print(f"{name:42s} {count:6d} {shown} {under:7d}  {path}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. Written by scripts/path_classes.py from " + args.tsv + "\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            handle.write(f"   * - class\n     - endpoints\n     - worst slack (ps)\n"
                         f"     - under {args.under:g} ps\n     - worst path\n")
            for name, count, worst, under, path in lines:
                shown = f"{worst:.1f}" if worst is not None else "-"
                handle.write(f"   * - {name}\n     - {count}\n     - {shown}\n     - {under}\n     - ``{path}``\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
