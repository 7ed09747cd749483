#!/usr/bin/env python3
"""Accesses of each macro in a workload run, the saving that a clock gate on each macro clock gives, and the saving measured."""
import argparse
import collections
import pathlib
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
RUN_CYCLES = re.compile(r"^SIGNOFF clock core_clk \S+ (\d+)$")
# The registered access that drives each macro clock pin's chip or port enable.
ENABLES = {"clk": "access_q", "rclk": "read_q", "wclk": "write_q"}


def read_run(folder):
    """Macro power by instance and the share of cycles with each enable set."""
    folder = pathlib.Path(folder)
    power = {}
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "internal_w" not in header:
            sys.exit(f"{folder}: not a power instance table")
        internal = header.index("internal_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{folder}: unparsed line {line.strip()!r}")
            if fields[1].startswith(("fakeram", "fakeregfile")):
                power[fields[0]] = (fields[1], float(fields[internal]) * 1e3)
    if not power:
        sys.exit(f"{folder}: no macro in the power table")

    duty = {}
    with open(folder / "activity" / "activity.tcl") as activity:
        for line in activity:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            found = re.match(r"(.*)\.(access_q|read_q|write_q)\$_DFF_P_\.(QN?)$", pin)
            if found:
                high = float(match.group(3))
                duty[(found.group(1), found.group(2))] = 1 - high if found.group(3) == "QN" else high

    cycles = None
    with open(folder / "activity" / "run.log") as log:
        for line in log:
            match = RUN_CYCLES.match(line.strip())
            if match:
                cycles = int(match.group(1))
    if cycles is None:
        sys.exit(f"{folder}: the workload run's log gives no core_clk cycle count")
    return power, duty, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off run folder without macro clock gates")
    parser.add_argument("--after", help="sign-off run folder with them")
    parser.add_argument("--clock-pj", type=float, default=2 * 1.345,
                        help="energy of one macro clock pin a cycle, both edges (Liberty)")
    parser.add_argument("--clock-hz", type=float, required=True)
    args = parser.parse_args()

    power, duty, cycles = read_run(args.before)
    clock_mw = args.clock_pj * 1e-12 * args.clock_hz * 1e3
    after = read_run(args.after)[0] if args.after else {}

    rows = collections.OrderedDict()
    for macro in sorted(power):
        cell, internal_mw = power[macro]
        wrapper = macro.rsplit(".", 1)[0]
        pins = ("rclk", "wclk") if cell.startswith("fakeregfile") else ("clk",)
        memory = macro.split(".", 1)[0]
        row = rows.setdefault(memory, {"macros": 0, "pins": 0, "accesses": 0, "before": 0.0,
                                       "estimate": 0.0, "after": 0.0})
        row["macros"] += 1
        for pin in pins:
            share = duty.get((wrapper, ENABLES[pin]))
            if share is None:
                sys.exit(f"{wrapper}: no activity on {ENABLES[pin]}")
            row["pins"] += 1
            row["accesses"] += round(share * cycles)
            row["estimate"] += clock_mw * (1 - share)
        row["before"] += internal_mw
        if args.after:
            if macro not in after:
                sys.exit(f"{macro}: not in the second run's power table")
            row["after"] += after[macro][1]

    print(f"workload run: {cycles} core_clk cycles; one macro clock pin {clock_mw:.3f} mW when clocked every cycle")
    print(f"{'memory':<10} {'macros':>6} {'pins':>5} {'accesses':>9} {'internal mW':>12} {'saving, estimate':>17}"
          + (f" {'internal mW after':>18} {'saving, measured':>17}" if args.after else ""))
    for memory, row in rows.items():
        line = (f"{memory:<10} {row['macros']:6d} {row['pins']:5d} {row['accesses']:9d} {row['before']:12.2f} "
                f"{row['estimate']:17.2f}")
        if args.after:
            line += f" {row['after']:18.2f} {row['before'] - row['after']:17.2f}"
        print(line)
    total = {key: sum(row[key] for row in rows.values()) for key in ("before", "estimate", "after")}
    line = f"{'all':<10} {'':>6} {'':>5} {'':>9} {total['before']:12.2f} {total['estimate']:17.2f}"
    if args.after:
        line += f" {total['after']:18.2f} {total['before'] - total['after']:17.2f}"
    print(line)


if __name__ == "__main__":
    main()
