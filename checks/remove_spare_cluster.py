#!/usr/bin/env python3
"""Writes a copy of a DEF without the spare cluster that is nearest to the most logic cells."""
import argparse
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
    population = dict.fromkeys(centers, 0)
    for x, y in logic:
        nearest = min(centers, key=lambda c: (centers[c][0] - x) ** 2 + (centers[c][1] - y) ** 2)
        population[nearest] += 1
    victim = max(population, key=population.get)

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
    print(f"removed cluster spare_{victim} ({removed} cells, nearest cluster of {population[victim]} logic cells)")


if __name__ == "__main__":
    main()
