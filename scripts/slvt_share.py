#!/usr/bin/env python3
# SLVT share per level

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import read_netlists  # noqa: E402

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = """read_db {path}
set block [ord::get_db_block]
puts "LEVEL [$block getName]"
set counts [dict create]
foreach inst [$block getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
  puts "MASTER $master $count"
}}
"""


def read_database(path):
    """Return the block name and the count of each master in a database."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP.format(path=os.path.abspath(path)))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    level = None
    masters = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["LEVEL"]:
            level = fields[1]
        elif fields[:1] == ["MASTER"]:
            masters[fields[1]] = int(fields[2])
    if result.returncode != 0 or level is None:
        raise RuntimeError("openroad could not read {}:\n{}".format(path, result.stdout[-2000:] + result.stderr[-2000:]))
    return level, masters


def read_netlist(path):
    """Return the top module of a netlist and all its modules."""
    modules = read_netlists([path])
    used = {cell for module in modules.values() for cell in module.cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise RuntimeError("{} has {} top modules".format(path, len(roots)))
    return roots[0], modules


def expand(modules, name, levels, factor=1, counts=None):
    """Count the cells below a module, stopping at other levels and at macros."""
    counts = {} if counts is None else counts
    for cell, count in modules[name].cells.items():
        if cell in modules and cell not in levels:
            expand(modules, cell, levels, factor * count, counts)
        else:
            counts[cell] = counts.get(cell, 0) + factor * count
    return counts


def share(counts):
    cells = sum(counts.values())
    return 100.0 * counts["SL"] / cells if cells else None


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and hold SLVT to the specification's limit.")
    parser.add_argument("designs", nargs="+", help="placed or routed databases (.odb) or netlists (.v) of the levels")
    args = parser.parse_args()

    # Read each level's masters
    levels = {}
    netlists = {}
    order = []
    try:
        for path in args.designs:
            if not os.path.isfile(path):
                raise RuntimeError(path + " is missing")
            print("slvt: reading " + path, flush=True)
            if path.endswith(".odb"):
                level, masters = read_database(path)
                levels[level] = masters
                order.append(level)
            else:
                level, modules = read_netlist(path)
                netlists[level] = modules
                order.append(level)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print("slvt: " + str(error))
        print("SLVT FAIL: a design could not be read")
        return 1
    names = set(levels) | set(netlists)
    for level, modules in netlists.items():
        levels[level] = expand(modules, level, names)

    # Count standard cells by flavour, leaving out taps, fillers and decaps
    flavours = {}
    for level, masters in levels.items():
        counts = {"SL": 0, "L": 0, "R": 0}
        for master, count in masters.items():
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL.match(master):
                counts[flavour.group(1)] += count
        flavours[level] = counts

    # Find how often each level is placed below the others
    def placements(level):
        parents = [(parent, masters[level]) for parent, masters in levels.items() if level in masters]
        if not parents:
            return 1
        return sum(count * placements(parent) for parent, count in parents)

    instances = {level: placements(level) for level in levels}

    failures = 0
    total = {"SL": 0, "L": 0, "R": 0}
    print("{:14s} {:>9s} {:>8s} {:>8s} {:>8s} {:>8s} {:>7s}".format("level", "instances", "cells", "SLVT", "LVT", "RVT", "SLVT %"))
    for level in order:
        counts = flavours[level]
        percent = share(counts)
        verdict = ""
        if percent is None or percent > LIMIT_PCT:
            failures += 1
            verdict = "  over the limit"
        for flavour in total:
            total[flavour] += counts[flavour] * instances[level]
        shown = "none" if percent is None else "{:.1f}".format(percent)
        print("{:14s} {:9d} {:8d} {:8d} {:8d} {:8d} {:>7s}{}".format(level, instances[level], sum(counts.values()), counts["SL"], counts["L"], counts["R"], shown, verdict))
    percent = share(total)
    verdict = ""
    if percent is None or percent > LIMIT_PCT:
        failures += 1
        verdict = "  over the limit"
    print("{:14s} {:>9s} {:8d} {:8d} {:8d} {:8d} {:7.1f}{}".format("all levels", "", sum(total.values()), total["SL"], total["L"], total["R"], percent or 0.0, verdict))

    if failures:
        print("SLVT FAIL: above {:.0f}% of cells, or no cells, at {} of {} counts".format(LIMIT_PCT, failures, len(flavours) + 1))
        return 1
    print("SLVT PASS: at most {:.0f}% of cells at every level and in all".format(LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
