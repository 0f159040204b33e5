#!/usr/bin/env python3
"""Static IR drop of each partition and the top, added per rail"""

import argparse
import json
import re
import sys

PARTITIONS = ["psc_slice", "psc_tile_mgr"]
LIMIT_PCT = 2.5
SHARE = re.compile(r"^(\S+) %")


def rail_drops(level, path):
    """The drop of each rail in a level's sign-off report, in % of the supply"""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"IR FAIL: the report of {level} can't be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"IR FAIL: {path} has no ir check")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        match = SHARE.match(item["text"])
        if item["status"] == "error" or not match:
            raise SystemExit(f"IR FAIL: {level} has no drop figure for {rail}: {item['text']}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise SystemExit(f"IR FAIL: the ir check in {path} gives no rail")
    print(f"ir_share: {level} from {path}: " + ", ".join(f"{rail} {pct:.3f}%" for rail, pct in sorted(drops.items())))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/psc_top_full/report.json", help="the top's sign-off report")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a partition's sign-off report; by default build/signoff/LEVEL_full/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="the limit per rail, in %% of the supply")
    args = parser.parse_args()

    reports = {level: f"build/signoff/{level}_full/report.json" for level in PARTITIONS}
    for entry in args.partition:
        level, _, path = entry.partition("=")
        if level not in reports or not path:
            parser.error(f"{entry} is not LEVEL=REPORT with LEVEL one of {', '.join(PARTITIONS)}")
        reports[level] = path

    top = rail_drops("psc_top", args.top)
    shares = {level: rail_drops(level, path) for level, path in reports.items()}

    # Add the top's drop to each partition's, rail by rail
    failed = 0
    print(f"{'partition':<14} {'rail':<6} {'partition %':>12} {'top %':>8} {'total %':>8} {'limit %':>8}")
    for level, own in shares.items():
        for rail in sorted(own.keys() | top.keys()):
            if rail not in own or rail not in top:
                print(f"{level:<14} {rail:<6} missing at {'the top' if rail not in top else level}")
                failed += 1
                continue
            total = own[rail] + top[rail]
            over = total > args.limit
            failed += over
            print(f"{level:<14} {rail:<6} {own[rail]:>12.3f} {top[rail]:>8.3f} {total:>8.3f} {args.limit:>8.2f}"
                  + ("  over" if over else ""))

    print("IR FAIL" if failed else "IR PASS", f"({failed} rails over the limit or missing)" if failed else "")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
