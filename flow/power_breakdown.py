#!/usr/bin/env python3
"""Workload power of a sign-off run by part and by unit, from its power/instances.tsv."""
import argparse
import json
import re
import sys

# PARTS
# By cell or instance name, first match wins: macros by their cells, spares and
# hold buffers by the names that the flow gives them, the clock network as the
# tree's buffers and the clock gates, registers as flops and latches.
PARTS = [
    ("macros, Liberty", lambda name, cell: cell.startswith(("fakeram", "fakeregfile"))),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("hold buffers", lambda name, cell: re.match(r"hold\d", name) is not None),
    ("clock buffers", lambda name, cell: name.startswith(("clkbuf", "clkload"))),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("registers", lambda name, cell: cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))),
    ("other logic", lambda name, cell: True),
]
# Combinational cells carry no unit in their synthesized names, so only these
# parts are split by unit.
UNIT_PARTS = ("macros, Liberty", "clock gates", "registers")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--stated-mw", type=float, help="stated macro power that sign-off adds, in mW")
    source.add_argument("--report", help="the run's report.json, whose macro power less the table's gives it")
    args = parser.parse_args()

    totals = {part: 0.0 for part, _ in PARTS}
    by_unit = {}
    leakage = {}
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or not {"total_w", "leakage_w"} <= set(header):
            sys.exit(f"{args.instances}: not a power instance table")
        total_column = header.index("total_w")
        leakage_column = header.index("leakage_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}: unparsed line {line.strip()!r}")
            name, cell = fields[0], fields[1]
            power = float(fields[total_column]) * 1e3
            for part, matches in PARTS:
                if matches(name, cell):
                    break
            totals[part] += power
            if part in UNIT_PARTS:
                unit = by_unit.setdefault(unit_of(name), dict.fromkeys(UNIT_PARTS, 0.0))
                unit[part] += power
            if part == "macros, Liberty":
                vt = "macros"
            else:
                flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
                vt = VT_SUFFIX[flavor.group(1)] if flavor else "other"
            leakage[vt] = leakage.get(vt, 0.0) + float(fields[leakage_column]) * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"{args.instances}: no instance")
    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        if "macro_power_mw" not in figures or "power_mw" not in figures:
            sys.exit(f"{args.report}: no power figures")
        args.stated_mw = figures["macro_power_mw"] - totals[PARTS[0][0]]
        if abs(sum(totals.values()) + args.stated_mw - figures["power_mw"]) > 0.05:
            sys.exit(f"{args.report}: power_mw {figures['power_mw']:.2f} is not the table's sum")

    print(f"{'part':<42} {'mW':>8}")
    print(f"{PARTS[0][0]:<42} {totals[PARTS[0][0]]:8.1f}")
    print(f"{'macros, stated power added':<42} {args.stated_mw:8.1f}")
    for part, _ in PARTS[1:]:
        print(f"{part:<42} {totals[part]:8.1f}")
    print(f"{'total':<42} {sum(totals.values()) + args.stated_mw:8.1f}")

    # BY UNIT
    print()
    print(f"{'unit':<16}" + "".join(f" {part:>16}" for part in UNIT_PARTS) + f" {'sum':>8}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        parts = by_unit[unit]
        if sum(parts.values()) < 0.005:
            continue
        print(f"{unit:<16}" + "".join(f" {parts[p]:16.2f}" for p in UNIT_PARTS)
              + f" {sum(parts.values()):8.2f}")

    # LEAKAGE BY THRESHOLD
    print()
    print(f"{'leakage':<24} {'mW':>8}")
    for vt in sorted(leakage):
        print(f"{vt:<24} {leakage[vt]:8.3f}")


if __name__ == "__main__":
    main()
