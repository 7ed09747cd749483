#!/usr/bin/env python3
"""Writes a copy of a DEF without the spare cluster whose loss leaves a logic cell farthest from the others."""
import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    clusters, logic = {}, []
    section = None
    with open(args.source) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = place.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                spare = re.match(r"spare_(\d+)_", name)
                if spare:
                    clusters.setdefault(spare.group(1), []).append((x, y))
                elif not master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")):
                    logic.append((x, y))
    if not clusters or not logic:
        sys.exit(f"{args.source}: no spare clusters or no logic cells")

    centers = {c: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for c, cells in clusters.items()}
    # For each cluster, the farthest that one of the logic cells nearest to it
    # stands from the next cluster, which is its reach once the cluster is gone.
    reach = dict.fromkeys(centers, 0.0)
    for x, y in logic:
        ranked = sorted(centers, key=lambda c: math.hypot(centers[c][0] - x, centers[c][1] - y))
        second = centers[ranked[1]] if len(ranked) > 1 else centers[ranked[0]]
        reach[ranked[0]] = max(reach[ranked[0]], math.hypot(second[0] - x, second[1] - y))
    victim = max(reach, key=reach.get)

    prefix = f"spare_{victim}_"
    pin = re.compile(r"\(\s*" + prefix + r"\S+\s+\S+\s*\)")
    removed = 0
    section = None
    with open(args.source) as text, open(args.copy, "w") as copy:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - len(clusters[victim])} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section and words[:2] == ["-", words[1] if len(words) > 1 else ""] and words[1].startswith(prefix):
                removed += 1
                continue
            copy.write(pin.sub("", line))
    if removed != len(clusters[victim]):
        sys.exit(f"removed {removed} of the {len(clusters[victim])} cells of spare_{victim}")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.source).read(), re.M).group(1))
    print(f"removed cluster spare_{victim} ({removed} cells); a logic cell now stands "
          f"{reach[victim] / units:.1f} um from the nearest other cluster")


if __name__ == "__main__":
    main()
