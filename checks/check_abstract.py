#!/usr/bin/env python3
"""Holds the block's LEF abstract to the layout: its size, and one M7 track in three left free."""
import argparse
import bisect
import sys

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


# TECHNOLOGY LEF
def read_layer_rules(path, layer):
    width = spacing = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words and words[0] == "WIDTH" and width is None:
                width = float(words[1])
            elif inside and words and words[0] == "SPACING" and len(words) == 3 and spacing is None:
                spacing = float(words[1])
    if width is None or spacing is None:
        raise SystemExit(f"FAIL {path} gives no width or spacing for {layer}")
    return width, spacing


# ROUTED DEF
# Only the header and the blockages are read; the nets that follow are skipped.
def read_def(path, layer):
    units = None
    die = None
    tracks = None
    blockages = []
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2:] == [layer, ";"]:
                origin, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks = [origin + step * index for index in range(count)]
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[0] == "END" and section == "BLOCKAGES":
                break
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", layer] and "RECT" in words:
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                blockages.append(tuple(numbers[:4]))
    if units is None or die is None or tracks is None:
        raise SystemExit(f"FAIL {path} has no units, die area or {layer} tracks")
    return units, die, tracks, blockages


# ABSTRACT
def read_abstract(path, layer):
    size = None
    rects = []
    in_obstructions = False
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words[0] == "END":
                in_obstructions = False
            elif in_obstructions and words[0] == "LAYER":
                current = words[1]
            elif in_obstructions and words[0] == "RECT" and current == layer:
                x0, y0, x1, y1 = (float(w) for w in words[1:5])
                rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if size is None:
        raise SystemExit(f"FAIL {path} has no macro size")
    return size, rects


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the same layout")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3, help="one track in this many is reserved")
    args = parser.parse_args()

    width, spacing = read_layer_rules(args.tech, args.layer)
    units, die, tracks, blockages = read_def(args.routed, args.layer)
    size, rects = read_abstract(args.lef, args.layer)
    # Work in database units, so that the abstract's microns compare exactly.
    rects = [tuple(round(value * units) for value in rect) for rect in rects]
    half_width = round(width * units / 2)
    reach = half_width + round(spacing * units)
    height = die[3] - die[1]

    die_size = ((die[2] - die[0]) / units, height / units)
    check(abs(size[0] - die_size[0]) < 1e-6 and abs(size[1] - die_size[1]) < 1e-6,
          f"abstract size {size[0]} x {size[1]} um equals the die")

    reserved = tracks[0::args.every]
    others = [x for index, x in enumerate(tracks) if index % args.every]
    drawn = sorted((x0 + x1) // 2 for x0, y0, x1, y1 in blockages if y0 <= die[1] and y1 >= die[3])
    check(drawn == reserved,
          f"the layout reserves one {args.layer} track in {args.every}: {len(drawn)} blockages, "
          f"{len(reserved)} of {len(tracks)} tracks expected")

    check(len(rects) > 0, f"the abstract has an {args.layer} obstruction")
    rects.sort()
    starts = [rect[0] for rect in rects]
    widest = max((x1 - x0 for x0, y0, x1, y1 in rects), default=0)

    def near(low, high):
        first = bisect.bisect_left(starts, low - widest)
        last = bisect.bisect_right(starts, high)
        return [rect for rect in rects[first:last] if rect[0] < high and rect[2] > low]

    blocked = [x for x in reserved if near(x - reach, x + reach)]
    check(not blocked,
          f"every reserved track is free over {2 * reach} nm in the abstract "
          f"({len(blocked)} of {len(reserved)} blocked"
          + (f", first at x = {blocked[0] / units:.3f} um)" if blocked else ")"))

    open_tracks = []
    for x in others:
        spans = [(y0, y1) for x0, y0, x1, y1 in near(x - half_width, x + half_width)
                 if x0 <= x - half_width and x1 >= x + half_width]
        if not covered(spans, die[1], die[3]):
            open_tracks.append(x)
    check(not open_tracks,
          f"every other track is blocked over the whole height "
          f"({len(open_tracks)} of {len(others)} open"
          + (f", first at x = {open_tracks[0] / units:.3f} um)" if open_tracks else ")"))

    print(f"{len(failures)} failed" if failures else "abstract check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
