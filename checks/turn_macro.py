#!/usr/bin/env python3
"""Writes a copy of a DEF with one macro mirrored in place (R0 and MY swapped)."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--macro", required=True, help="instance name, without DEF escapes")
    args = parser.parse_args()

    turned = 0
    section = None
    with open(args.source) as text, open(args.copy, "w") as copy:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:1] == ["END"]:
                section = None
            elif section and words[:1] == ["-"] and words[1].replace("\\", "") == args.macro \
                    and words[-2:] in (["N", ";"], ["FN", ";"]):
                mirrored = "FN" if words[-2] == "N" else "N"
                line = line[:line.rindex(words[-2] + " ;")] + mirrored + " ;\n"
                turned += 1
                print(f"{args.macro}: {words[-2]} to {mirrored}")
            copy.write(line)
    if turned != 1:
        sys.exit(f"{args.source}: no macro {args.macro} in R0 or MY")


if __name__ == "__main__":
    main()
