#!/usr/bin/env python3
"""Setup endpoints by path class, from sign-off's timing table or a flow report."""
import argparse
import re
import sys
from collections import defaultdict


def class_of(pin):
    name = re.sub(r"\$_[A-Z_]+_?/[A-Z]+$", "", pin)
    name = re.sub(r"/[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def read_signoff(path):
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
            yield fields[5], float(fields[4]) * 1000.0, fields[6]


def read_flow(path):
    # report_checks -format end: endpoint (cell), required, arrival, slack (ps)
    for line in open(path):
        match = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            yield match.group(1), float(match.group(4)), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off sta.tsv or a flow report in end format")
    parser.add_argument("--below", type=float, default=137.5, help="slack bound in ps")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="ps added to every slack, such as the period change")
    args = parser.parse_args()

    reader = read_signoff if args.report.endswith(".tsv") else read_flow
    classes = defaultdict(list)
    seen = 0
    for endpoint, slack, start in reader(args.report):
        seen += 1
        slack += args.shift
        if slack < args.below:
            classes[class_of(endpoint)].append((slack, endpoint, start))
    if seen == 0:
        sys.exit(f"no setup endpoint read from {args.report}")

    print(f"{'worst ps':>9} {'endpoints':>9}  class (worst start)")
    for name, items in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        worst = min(items)
        print(f"{worst[0]:9.1f} {len(items):9d}  {name}  ({class_of(worst[2]) if worst[2] else '-'})")
    print(f"{sum(len(v) for v in classes.values())} of {seen} endpoints in {len(classes)} classes below {args.below} ps")


if __name__ == "__main__":
    main()
