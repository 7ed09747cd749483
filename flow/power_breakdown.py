#!/usr/bin/env python3
"""Workload power of a sign-off run by part, from its power/instances.tsv."""
import argparse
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
    ("clock network (buffers and clock gates)",
     lambda name, cell: name.startswith(("clkbuf", "clkload")) or cell.startswith("ICG")),
    ("registers", lambda name, cell: cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))),
    ("other logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--stated-mw", type=float, required=True,
                        help="stated macro power that sign-off adds, in mW")
    args = parser.parse_args()

    totals = {part: 0.0 for part, _ in PARTS}
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: not a power instance table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}: unparsed line {line.strip()!r}")
            for part, matches in PARTS:
                if matches(fields[0], fields[1]):
                    totals[part] += float(fields[column]) * 1e3
                    break
            rows += 1
    if rows == 0:
        sys.exit(f"{args.instances}: no instance")
    print(f"{'part':<42} {'mW':>8}")
    print(f"{PARTS[0][0]:<42} {totals[PARTS[0][0]]:8.1f}")
    print(f"{'macros, stated power added':<42} {args.stated_mw:8.1f}")
    for part, _ in PARTS[1:]:
        print(f"{part:<42} {totals[part]:8.1f}")
    print(f"{'total':<42} {sum(totals.values()) + args.stated_mw:8.1f}")


if __name__ == "__main__":
    main()
