#!/usr/bin/env python3
"""The compute period of a grade's sign-off configuration, for the Makefile.

    config.py signoff/CONFIG.toml

prints the compute clock's period in ns, as the configuration's modes pass it
to the SDC (CLK_PERIOD_NS). It fails unless every mode passes the same
period, the included limits give clk that period in the functional mode, and
the design description's clk has it as period and target.
"""
import json
import os
import sys
import tomllib


class ConfigError(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"{path}: {error}") from error


def limits_period(config, root):
    """clk's functional period from the included limits files."""
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    found = []
    for name in includes:
        for clock in load(os.path.join(root, name)).get("timing", {}).get("clock", []):
            if "clk" in clock.get("name", []) and "func" in clock.get("modes", ["func"]) and "period_ns" in clock:
                found.append((name, clock["period_ns"]))
    if len(found) != 1:
        raise ConfigError(f"the included limits give clk {len(found)} functional periods, not one")
    return found[0][1]


def mode_period(config):
    """The CLK_PERIOD_NS that every mode passes to its SDC."""
    values = set()
    for mode in config.get("mode", []):
        value = mode.get("vars", {}).get("CLK_PERIOD_NS")
        if value is None:
            raise ConfigError(f"mode {mode.get('name')} passes no CLK_PERIOD_NS")
        try:
            values.add(float(value))
        except ValueError as error:
            raise ConfigError(f"mode {mode.get('name')}: CLK_PERIOD_NS {value!r} is no number") from error
    if len(values) != 1:
        raise ConfigError(f"the modes pass {len(values)} different periods, not one")
    return values.pop()


def design_period(config, root):
    design = config.get("design")
    if not design:
        raise ConfigError("the configuration names no design description")
    with open(os.path.join(root, design)) as handle:
        clocks = [clock for clock in json.load(handle).get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise ConfigError(f"{design} describes clk {len(clocks)} times, not once")
    clock = clocks[0]
    if clock.get("period_ns") != clock.get("target_ns"):
        raise ConfigError(f"{design}: clk's period and target differ")
    return clock.get("period_ns")


def period(path, root="."):
    config = load(path)
    passed = mode_period(config)
    limit = limits_period(config, root)
    described = design_period(config, root)
    if not (passed == limit == described):
        raise ConfigError(f"{path}: the modes pass {passed} ns, the limits give {limit} ns "
                          f"and the design description {described} ns")
    return passed


def main(argv):
    if len(argv) != 1:
        sys.exit("usage: config.py signoff/CONFIG.toml")
    try:
        print(f"{period(argv[0]):g}")
    except (ConfigError, OSError, ValueError) as error:
        sys.exit(f"config.py: {error}")


if __name__ == "__main__":
    main(sys.argv[1:])
