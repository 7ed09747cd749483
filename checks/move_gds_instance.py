#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

SITE = 0.054


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--sites", type=int, default=1)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # First logic cell of the top, so that fill, taps and vias stay
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if re.search(r"_ASAP7_75t_(R|L|SL)$", name) and not name.startswith(("FILLER", "DECAP", "TAPCELL")) \
                and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"{args.gds}: no standard-cell instance in {top.name}")

    before = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(args.sites * SITE, 0.0))
    layout.write(args.out)
    print(f"moved {chosen.cell.name} at ({before.x:.3f} {before.y:.3f}) by {args.sites * SITE:.3f} um "
          f"into {args.out}")


if __name__ == "__main__":
    main()
