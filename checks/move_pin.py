#!/usr/bin/env python3
"""Writes a copy of a DEF with one signal pin moved along its die edge by a
number of its layer's routing tracks."""
import argparse
import re
import sys

import pin_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True, help="port name, without DEF escapes")
    parser.add_argument("--tracks", type=int, default=3, help="tracks to move, negative towards the origin")
    args = parser.parse_args()

    design = pin_list.read_pins(args.source)
    pin = design["pins"].get(args.pin)
    edge = pin_list.edge_of(pin, design["die"]) if pin else None
    if edge is None:
        sys.exit(f"{args.source}: no signal pin {args.pin} on a die edge")
    layer = pin["ports"][0]["shapes"][0][0]
    axis = "X" if edge in ("bottom", "top") else "Y"

    step = None
    current = None
    section = None
    moved = 0
    with open(args.source) as text, open(args.copy, "w") as copy:
        for line in text:
            words = line.split()
            if words[:1] == ["TRACKS"] and words[1] == axis and words[-2] == layer:
                step = int(words[6])
            elif words[:1] == ["PINS"]:
                section = "PINS"
                if step is None:
                    sys.exit(f"{args.source}: no {axis} tracks on {layer} before PINS")
            elif words[:1] == ["END"] and section:
                section = None
            elif section and words[:1] == ["-"]:
                current = words[1].replace("\\", "")
            elif section and current == args.pin and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = int(words[3]), int(words[4])
                shift = args.tracks * step
                x, y = (x + shift, y) if axis == "X" else (x, y + shift)
                line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x} {y} )", line, count=1)
                moved += 1
                print(f"{args.pin}: {args.tracks} {layer} tracks of {step / design['dbu']:g} um along the "
                      f"{edge} edge, to {x / design['dbu']:g} {y / design['dbu']:g}")
            copy.write(line)
    if moved != 1:
        sys.exit(f"{args.source}: pin {args.pin} has {moved} locations")


if __name__ == "__main__":
    main()
