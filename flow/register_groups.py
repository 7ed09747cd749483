#!/usr/bin/env python3
"""Workload power of register groups and how often each one is clocked and loaded."""
import argparse
import collections
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def group_of(name):
    name = re.sub(r"\$_[A-Z_]+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--clock-hz", type=float, required=True,
                        help="core clock frequency of the workload run")
    parser.add_argument("--top", type=int, default=30, help="groups to list")
    args = parser.parse_args()

    # PIN ACTIVITY
    # Toggles a second on each register's clock pin and output.
    toggles = {}
    with open(args.activity) as activity:
        for line in activity:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            if pin.endswith((".CLK", ".QN", ".Q")):
                toggles[pin] = float(match.group(2))
    if not toggles:
        sys.exit(f"{args.activity}: no pin activity")

    # GROUPS
    groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "clocked": 0.0, "loaded": 0.0})
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: not a power instance table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}: unparsed line {line.strip()!r}")
            name, cell = fields[0], fields[1]
            if not cell.startswith(("DFF", "SDF")) or name.startswith("spare_"):
                continue
            clock = toggles.get(f"{name}.CLK")
            output = toggles.get(f"{name}.QN", toggles.get(f"{name}.Q"))
            if clock is None or output is None:
                sys.exit(f"{name}: no activity on its clock or output pin")
            group = groups[group_of(name)]
            group["flops"] += 1
            group["mw"] += float(fields[column]) * 1e3
            # A clock pin toggles twice a cycle, an output once a load that changes it.
            group["clocked"] += clock / (2 * args.clock_hz)
            group["loaded"] += output / args.clock_hz
    if not groups:
        sys.exit(f"{args.instances}: no register")

    total = sum(group["mw"] for group in groups.values())
    print(f"registers: {sum(g['flops'] for g in groups.values())} flops in {len(groups)} groups, {total:.2f} mW")
    print(f"{'group':<56} {'flops':>6} {'mW':>7} {'clocked':>8} {'changes':>8}")
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["mw"])[:args.top]:
        flops = group["flops"]
        print(f"{name:<56} {flops:6d} {group['mw']:7.3f} {group['clocked'] / flops:8.3f} "
              f"{group['loaded'] / flops:8.3f}")


if __name__ == "__main__":
    main()
