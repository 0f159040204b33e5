#!/usr/bin/env python3
"""Port-group slack in every slice context, from the flat timing runs"""

import argparse
import csv
import pathlib
import sys

CONTEXTS = ["slice0", "slice1", "slice2", "slice3", "-"]
HEADINGS = {"slice0": "u_slice0", "slice1": "u_slice1", "slice2": "u_slice2", "slice3": "u_slice3", "-": "tile manager"}
PARTITIONS = {"psc_slice": "slice", "psc_tile_mgr": "tile manager"}


def read_runs(folder):
    """Rows of every mode and corner under one flat timing folder"""
    tables = sorted(pathlib.Path(folder).glob("*/ports.tsv"))
    if not tables:
        raise SystemExit(f"port_slack: no flat timing run under {folder} (no */ports.tsv)")
    rows = []
    for table in tables:
        with open(table) as stream:
            settings = stream.readline().split()[1:]
            info = dict(zip(settings[::2], settings[1::2]))
            if not {"mode", "corner", "parasitics"} <= info.keys():
                raise SystemExit(f"port_slack: {table} has no run line")
            summary = table.with_name("summary.rpt")
            if not summary.exists():
                raise SystemExit(f"port_slack: {summary} is missing, so the run did not finish")
            for row in csv.DictReader(stream, delimiter="\t"):
                row.update(info)
                rows.append(row)
        print(f"port_slack: read {table} ({info['mode']} {info['corner']}, parasitics {info['parasitics']})")
    return rows


def key(row):
    return (row["mode"], row["corner"], row["master"], row["group"], row["context"])


def cell(value):
    return value if value not in ("", None) else "-"


def write_csv(path, stages):
    with open(path, "w", newline="") as stream:
        out = csv.writer(stream)
        out.writerow(["stage", "mode", "corner", "parasitics", "partition", "instance", "group", "context",
                      "setup_ps", "hold_ps", "setup_end", "hold_end"])
        for stage, rows in stages.items():
            for row in rows:
                out.writerow([stage, row["mode"], row["corner"], row["parasitics"], row["master"], row["instance"],
                              row["group"], row["context"], row["setup_ps"], row["hold_ps"], row["setup_end"], row["hold_end"]])
    print(f"port_slack: wrote {path}")


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def write_rst(path, stages):
    names = list(stages)
    indexed = {stage: {key(row): row for row in rows} for stage, rows in stages.items()}
    first = stages[names[0]]
    lines = []
    for mode, corner in sorted({(row["mode"], row["corner"]) for row in first}):
        estimates = {row["parasitics"] for rows in stages.values() for row in rows
                     if (row["mode"], row["corner"]) == (mode, corner)} != {"spef"}
        title = f"Mode {mode}, {corner.upper()} corner"
        lines += [title, "-" * len(title), ""]
        if len(names) > 1:
            lines += [f"Each cell gives the slack in ps {' / '.join(names)}.", ""]
        if estimates:
            lines += ["These figures are estimates, because parasitics were not read in every run.", ""]
        groups = []
        for row in first:
            if (row["mode"], row["corner"]) == (mode, corner) and (row["master"], row["group"]) not in groups:
                groups.append((row["master"], row["group"]))
        body = []
        for master, group in groups:
            for check in ("setup", "hold"):
                line = [PARTITIONS.get(master, master), group.replace("_", " "), check]
                for context in CONTEXTS:
                    values = [indexed[stage].get((mode, corner, master, group, context)) for stage in names]
                    line.append(" / ".join(cell(value and value[f"{check}_ps"]) for value in values)
                                if any(values) else "")
                body.append(line)
        lines += rst_table(["Partition", "Port group", "Check"] + [HEADINGS[context] for context in CONTEXTS], body) + [""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"port_slack: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="STAGE=FOLDER",
                        help="a flat timing folder (FLAT_OUT) for each stage, such as before=build/flat/before")
    parser.add_argument("--csv", required=True, help="the record of every row")
    parser.add_argument("--rst", required=True, help="the tables by mode and corner")
    args = parser.parse_args()

    stages = {}
    for entry in args.runs:
        stage, _, folder = entry.rpartition("=")
        stages[stage or "slack"] = read_runs(folder)
    write_csv(args.csv, stages)
    write_rst(args.rst, stages)

    # Report the worst slack of every stage
    for stage, rows in stages.items():
        for check in ("setup", "hold"):
            values = [(float(row[f"{check}_ps"]), row) for row in rows if row[f"{check}_ps"] not in ("", "-")]
            if values:
                slack, row = min(values, key=lambda value: value[0])
                print(f"port_slack: {stage} worst {check} {slack:.1f} ps at {row['instance']} {row['group']} "
                      f"({row['mode']} {row['corner']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
