#!/usr/bin/env python3
"""Copies a LEF abstract with its M7 obstruction widened to the whole block, as a bad case."""
import sys


def main():
    source, target = sys.argv[1:3]
    size = None
    layer = None
    in_obstructions = False
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words and words[0] == "SIZE":
                size = (words[1], words[3])
            if words and words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words and words[0] == "END":
                in_obstructions = False
            elif in_obstructions and words and words[0] == "LAYER":
                layer = words[1]
                if layer == "M7":
                    out.write(line)
                    out.write(f"     RECT  0 0 {size[0]} {size[1]} ;\n")
                    continue
            if in_obstructions and layer == "M7" and words and words[0] == "RECT":
                continue
            out.write(line)
    if size is None or layer is None:
        raise SystemExit(f"{source} has no size or obstructions")


if __name__ == "__main__":
    main()
