#!/usr/bin/env python3
"""Writes a level's [power] table: the chip's supply bumps over the block's M9 straps."""
import argparse

# BUMP PATTERN
# A checkerboard over the M9 straps: VDD bumps on every second VDD strap from
# x = 16.96 um, at y = 25.2 um and every 50.4 um; VSS bumps on every second VSS
# strap from x = 27.76 um, half a pitch higher. Each bump feeds its strap at
# three points over the 16 um of its pad; points outside the core are left out.
PITCH_X = 43.2
PITCH_Y = 50.4
POINT_STEP = 7.2
FIRST = {"VDD": (16.96, 25.2), "VSS": (27.76, 50.4)}

HEADER = """# POWER
# The chip's bumps sit in a checkerboard over the M9 straps, whose centres
# are at x = 16.96 um for VDD and 6.16 um for VSS, every 21.6 um. VDD bumps
# stand on every second VDD strap from x = 16.96 um, at y = 25.2 um and every
# 50.4 um. VSS bumps stand on every second VSS strap from x = 27.76 um, half a
# pitch higher. M9 is thin, so each bump feeds its strap at three points over
# the 16 um of its pad, not at one."""


def points(net, core):
    x0, y0, x1, y1 = core
    first_x, first_y = FIRST[net]
    found = []
    x = first_x
    while x <= x1 + 1e-6:
        centre = first_y
        while centre - POINT_STEP <= y1 + 1e-6:
            for y in (centre - POINT_STEP, centre, centre + POINT_STEP):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    found.append((x, y))
            centre += PITCH_Y
        x += PITCH_X
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core area in um, as CORE_AREA")
    parser.add_argument("--note", default="", help="a line that says which outline the list is for")
    parser.add_argument("--vsrc", metavar="NET",
                        help="write the net's feed points as the drop analysis's source file instead: "
                             "x, y, size in um and volts a line")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage of VDD for --vsrc")
    args = parser.parse_args()

    if args.vsrc:
        # Each feed point as a square of the M9 strap's width.
        volts = args.volts if args.vsrc == "VDD" else 0.0
        for x, y in points(args.vsrc, args.core):
            print(f"{x:.3f}, {y:.3f}, 2.0, {volts}")
        return

    print(HEADER)
    if args.note:
        print(f"# {args.note}")
    print("[power]")
    print('workload = "test=workload"')
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net, args.core)]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 3):
            print("  " + ", ".join(entries[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
