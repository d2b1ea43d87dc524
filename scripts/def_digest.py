#!/usr/bin/env python3
"""Record and compare the sha256 of each released final DEF."""
import argparse
import csv
import hashlib
import re
import sys

HEADER = ["config", "release", "sha256"]


def digest(path):
    total = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    except OSError as error:
        sys.exit(f"def_digest: cannot read {path} ({error.strerror})")
    return total.hexdigest()


def read_table(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"def_digest: cannot read {path} ({error.strerror})")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != HEADER:
        sys.exit(f"def_digest: {path} does not start with the header {','.join(HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], 1):
        if len(row) != 3 or not row[0] or not row[1] or not re.fullmatch(r"[0-9a-f]{64}", row[2]):
            sys.exit(f"def_digest: {path} row {number} is malformed: {','.join(row)}")
        if row[0] in table:
            sys.exit(f"def_digest: {path} lists {row[0]} twice")
        table[row[0]] = (row[1], row[2])
    if not table:
        sys.exit(f"def_digest: {path} has no configurations")
    return table


def write(args):
    files = {}
    for pair in args.defs:
        config, _, path = pair.partition("=")
        if not config or not path:
            sys.exit(f"def_digest: expected CONFIG=PATH, got {pair}")
        if config in files:
            sys.exit(f"def_digest: {config} is given twice")
        files[config] = digest(path)

    origin = f"release {args.release}, commit {args.commit}"
    if args.run:
        origin += f", run {args.run}"
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/def_digest.py write: sha256 of each released final DEF ({origin}).\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(HEADER)
        for config in sorted(files):
            writer.writerow([config, args.release, files[config]])
    print(f"def_digest: {len(files)} configurations written to {args.out}")


def add(args):
    table = read_table(args.table)
    if args.config in table:
        sys.exit(f"def_digest: {args.config} already has a row in {args.table}")
    found = digest(args.def_file)
    origin = f"release {args.release}, commit {args.commit}"
    if args.run:
        origin += f", run {args.run}"
    with open(args.table, "a", newline="") as handle:
        handle.write(f"# Added by scripts/def_digest.py add: {args.config} ({origin}).\n")
        csv.writer(handle, lineterminator="\n").writerow([args.config, args.release, found])
    print(f"def_digest: {args.config} added to {args.table} ({found[:12]})")


def check(args):
    table = read_table(args.table)
    if args.config not in table:
        sys.exit(f"def_digest: {args.config} has no row in {args.table}")
    release, wanted = table[args.config]
    found = digest(args.def_file)
    if found != wanted:
        sys.exit(f"def_digest: FAIL {args.config} {args.def_file} is {found[:12]}, release {release} has {wanted[:12]}")
    print(f"def_digest: {args.config} {args.def_file} equals release {release} ({wanted[:12]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write_parser = commands.add_parser("write")
    write_parser.add_argument("--out", required=True)
    write_parser.add_argument("--release", required=True)
    write_parser.add_argument("--commit", required=True)
    write_parser.add_argument("--run")
    write_parser.add_argument("defs", nargs="+", metavar="CONFIG=PATH")

    add_parser = commands.add_parser("add")
    add_parser.add_argument("--table", required=True)
    add_parser.add_argument("--config", required=True)
    add_parser.add_argument("--release", required=True)
    add_parser.add_argument("--commit", required=True)
    add_parser.add_argument("--run")
    add_parser.add_argument("def_file")

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--table", required=True)
    check_parser.add_argument("--config", required=True)
    check_parser.add_argument("def_file")

    list_parser = commands.add_parser("list")
    list_parser.add_argument("--table", required=True)

    args = parser.parse_args()
    if args.command == "write":
        write(args)
    elif args.command == "add":
        add(args)
    elif args.command == "check":
        check(args)
    else:
        print("\n".join(read_table(args.table)))


if __name__ == "__main__":
    main()
