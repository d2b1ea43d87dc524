#!/usr/bin/env python3
"""Run a build step again only when the content of its inputs has changed."""
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in paths:
        total.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main(argv):
    # rerun.py STAMP [--out FILE]... INPUT... -- COMMAND...
    # The stamp holds the sha256 of the inputs and the command line, and is
    # written only after the command succeeds.
    if "--" not in argv or len(argv) < 3:
        sys.exit("usage: rerun.py STAMP [--out FILE]... INPUT... -- COMMAND...")
    split = argv.index("--")
    stamp, words, command = argv[0], argv[1:split], argv[split + 1:]
    outputs, inputs = [], []
    while words:
        word = words.pop(0)
        if word == "--out":
            outputs.append(words.pop(0))
        else:
            inputs.append(word)
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"rerun.py: input {path} is missing")
    wanted = digest(inputs, command)
    if os.path.isfile(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"rerun.py: {stamp} is up to date")
                return 0
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command, shell=len(command) == 1)
    if result.returncode != 0:
        return result.returncode
    for path in outputs:
        if not os.path.exists(path):
            sys.exit(f"rerun.py: {path} was not written")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
