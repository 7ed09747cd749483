#!/usr/bin/env python3
"""The grid's target from a power run before routing (make fast-grid-power).

Reads the run's instance powers, the layout's placement, the macros' stated
power from the level's limits and the drop that the run found on each rail.
Prints the power of the run, the current density of each macro and of the
densest tiles of logic, each rail's worst drop with its place, and the grid's
target: a static drop on each rail of at most half the limit, at the densest
place as elsewhere.
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

VOLTS = 0.7
# A tile a quarter of the bumps' cell of one net (43.2 x 50.4 um).
TILE_X = 21.6
TILE_Y = 25.2


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Instance name -> (master, x, y, orientation) from a DEF's COMPONENTS."""
    found = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS in {path}")
    units = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if words[:1] != ["-"] or "(" not in words:
            continue
        at = words.index("(")
        name = words[1].replace("\\", "")
        found[name] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    if not found:
        fail(f"no components in {path}")
    return found


def worst_drops(path, net, regions):
    """The worst drop over the whole net and inside each region (x0, y0, x1, y1)."""
    worst = {"core": None}
    worst.update({name: None for name in regions})
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = VOLTS - volts if net == "VDD" else volts
            x = float(row["X location"])
            y = float(row["Y location"])
            found = (drop, row["Instance"].replace("\\", ""), x, y)
            for name, box in [("core", None)] + list(regions.items()):
                if box and not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    continue
                if worst[name] is None or drop > worst[name][0]:
                    worst[name] = found
    if worst["core"] is None:
        fail(f"no voltages in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the power run's folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--limits", required=True, help="the level's limits, for macro_mw and ir_drop_pct")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files, for their sizes")
    args = parser.parse_args()

    limits = tomllib.load(open(args.limits, "rb"))
    stated = limits["power"]["macro_mw"]
    limit_pct = limits["limits"]["ir_drop_pct"] if "limits" in limits and "ir_drop_pct" in limits["limits"] \
        else None
    if limit_pct is None:
        for table in limits.values():
            if isinstance(table, dict) and "ir_drop_pct" in table:
                limit_pct = table["ir_drop_pct"]
    if limit_pct is None:
        fail(f"no ir_drop_pct in {args.limits}")
    sizes = macro_sizes(args.lef)
    places = components(args.def_file)
    entries = json.load(open(f"{args.dir}/instances.json"))
    if not entries:
        fail("the power run listed no instance")

    liberty_mw = 0.0
    stated_mw = 0.0
    macros = []
    tiles = defaultdict(float)
    unplaced = 0
    for entry in entries:
        name = entry["name"].replace("\\", "")
        mw = float(entry["total"]) * 1000.0
        liberty_mw += mw
        if name not in places:
            unplaced += 1
            continue
        master, x, y, _ = places[name]
        if master in stated:
            width, height = sizes[master]
            extra = float(stated[master])
            stated_mw += extra
            macros.append((name, master, mw, extra, width * height))
        else:
            tiles[(int(x // TILE_X), int(y // TILE_Y))] += mw
    if unplaced > len(entries) // 100:
        fail(f"{unplaced} of {len(entries)} instances of the power run are not in {args.def_file}")

    print(f"power run: {len(entries)} instances, Liberty {liberty_mw:.1f} mW, stated macro power "
          f"{stated_mw:.1f} mW, {liberty_mw + stated_mw:.1f} mW in all at {VOLTS} V "
          f"({(liberty_mw + stated_mw) / VOLTS:.0f} mA a rail)")
    print("macros by current density (Liberty + stated power over the footprint):")
    macros.sort(key=lambda item: -(item[2] + item[3]) / item[4])
    for name, master, mw, extra, area in macros[:4] + [("...", "", 0, 0, 1)] + macros[-1:]:
        if name == "...":
            print("  ...")
            continue
        total = mw + extra
        print(f"  {name:42s} {total:5.2f} mW ({mw:.2f} + {extra:.2f}), {total / VOLTS:5.2f} mA, "
              f"{total / area * 1000:5.2f} W/mm2")
    tile_area = TILE_X * TILE_Y
    logic = sorted(tiles.items(), key=lambda item: -item[1])
    mean = sum(tiles.values()) / len(tiles)
    print(f"logic in {TILE_X} x {TILE_Y} um tiles: mean {mean / tile_area * 1000:.2f} W/mm2, densest:")
    for (i, j), mw in logic[:3]:
        print(f"  x {i * TILE_X:6.1f} y {j * TILE_Y:6.1f}: {mw:5.2f} mW, {mw / tile_area * 1000:5.2f} W/mm2")

    target_pct = limit_pct / 2.0
    print(f"target: at most {target_pct:.2f}% static drop a rail ({target_pct / 100 * VOLTS * 1000:.2f} mV), "
          f"half the limit of {limit_pct}%")
    status = 0
    # The two stores with a margin of 5 um, as the grid's additions cover them.
    regions = {}
    for name, (master, x, y, orient) in places.items():
        if master in sizes and ("u_pool" in name or "u_prm" in name):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            regions["pooling store" if "u_pool" in name else "parameter store"] = (
                x - 5.0, y - 5.0, x + width + 5.0, y + height + 5.0)
    if len(regions) != 2:
        fail(f"the two stores are not both in {args.def_file}")
    for net in ("VDD", "VSS"):
        worst = worst_drops(f"{args.dir}/{net}.voltage.csv", net, regions)
        for name, (drop, inst, x, y) in worst.items():
            pct = drop / VOLTS * 100.0
            verdict = "within" if pct <= target_pct else "over"
            print(f"{net} {name:16s} worst {drop * 1000:5.2f} mV ({pct:.2f}%) at {inst} ({x:.1f}, {y:.1f}), "
                  f"{verdict} the target")
    return status


if __name__ == "__main__":
    sys.exit(main())
