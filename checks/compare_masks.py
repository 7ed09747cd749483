#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")

# A metal-only fix reaches a spare's pins through VIA12, whose bottom
# enclosure is drawn on M1, so M1 is the lowest layer that it may change.
# Signals end at M7. V0 and every layer below belong to the cells, M8, V7,
# M9 and V8 carry the grid, and pin and label shapes belong to the cells and
# the block pins, so all of those must stay.
METAL_FIX_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


# LAYER NAMES
def read_layer_names(path):
    """Maps (layer, datatype) to the kit's name, for example (19, 0) to 'M1 drawing'."""
    with open(path) as properties:
        text = properties.read()
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        if not name or not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split()
        names[(int(source.group(1)), int(source.group(2)))] = " ".join(words)
    return names


def show(layer, names):
    return f"{names.get(layer, 'unnamed')} ({layer[0]}/{layer[1]})"


# GEOMETRY
class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.bounds = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.area += region.area()
        self.pieces += region.count()
        self.bounds += region.bbox()


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells ({', '.join(c.name for c in tops[:4])})")
    return layout


def xor_layers(start, fix, layers, tile, threads):
    """Flat XOR of every layer, tile by tile; returns {layer: Difference}."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = start.dbu
    processor.tile_size(tile, tile)
    shapes = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    differences = {}
    script = []
    for number, layer in enumerate(layers):
        for side, layout in (("start", start), ("fix", fix)):
            index = layout.find_layer(*layer)
            if index is None:
                processor.input(f"{side}{number}", db.Region())
                continue
            shapes_below = layout.top_cell().begin_shapes_rec(index)
            shapes_below.shape_flags = shapes
            processor.input(f"{side}{number}", shapes_below)
        differences[layer] = Difference()
        processor.output(f"difference{number}", differences[layer])
        # Each piece is cut at its tile here, because the receiver gets it whole.
        script.append(f"_output(difference{number}, (start{number} ^ fix{number}) & _tile, false)")
    processor.queue("; ".join(script))
    processor.execute("mask comparison")
    return differences


def texts(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS that the fix starts from")
    parser.add_argument("--fix", required=True, help="GDS of the fix")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES,
                        help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--masks", help="changed layers, written when the comparison passes")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.masks and os.path.exists(args.masks):
        os.remove(args.masks)
    for path in (args.start, args.fix, args.layer_properties):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    # Layer names
    names = read_layer_names(args.layer_properties)
    by_name = {name: layer for layer, name in names.items()}
    missing = [name for name in METAL_FIX_LAYERS if name + " drawing" not in by_name]
    if missing:
        print(f"FAIL {args.layer_properties} names no drawing layer for {', '.join(missing)}")
        return 1
    allowed = {by_name[name + " drawing"] for name in METAL_FIX_LAYERS}
    print(f"note: a metal-only fix may change {', '.join(show(by_name[n + ' drawing'], names) for n in METAL_FIX_LAYERS)}")

    # Layouts
    began = time.time()
    start = read_layout(args.start)
    fix = read_layout(args.fix)
    start_top, fix_top = start.top_cell().name, fix.top_cell().name
    print(f"note: read {args.start} and {args.fix} in {time.time() - began:.1f} s")
    check(start.dbu == fix.dbu, f"same database unit ({start.dbu} and {fix.dbu} um)")
    check(start_top == fix_top, f"same top cell ({start_top} and {fix_top})")
    if failures:
        return 1
    layers = sorted({(info.layer, info.datatype) for layout in (start, fix)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Comparison
    compared = time.time()
    differences = xor_layers(start, fix, layers, args.tile, args.threads)
    area_unit = start.dbu * start.dbu
    changed = []
    for layer in layers:
        difference = differences[layer]
        start_texts, fix_texts = texts(start, layer), texts(fix, layer)
        moved_texts = sum(((start_texts - fix_texts) + (fix_texts - start_texts)).values())
        if not difference.area and not difference.pieces and not moved_texts:
            continue
        bounds = difference.bounds.to_dtype(start.dbu) if not difference.bounds.empty() else None
        where = f", within ({bounds.left:.3f} {bounds.bottom:.3f}) ({bounds.right:.3f} {bounds.top:.3f})" if bounds else ""
        kind = "allowed" if layer in allowed else "must not change"
        print(f"changed {show(layer, names)}: {difference.area * area_unit:.4f} um2 in {difference.pieces} pieces, "
              f"{moved_texts} texts{where}; {kind}")
        changed.append((layer, difference.area * area_unit, difference.pieces, moved_texts))
    print(f"note: {len(layers)} layers compared flat in {time.time() - compared:.1f} s "
          f"({args.tile:g} um tiles, {args.threads} threads); {len(changed)} changed")

    forbidden = [show(layer, names) for layer, area, pieces, moved in changed if layer not in allowed]
    check(not forbidden, f"no layer changed outside {METAL_FIX_LAYERS[0]} to {METAL_FIX_LAYERS[-1]} "
          f"and {METAL_FIX_LAYERS[1]} to {METAL_FIX_LAYERS[-2]}: {', '.join(forbidden) or 'none'}")

    if failures:
        print(f"{len(failures)} failed")
        return 1
    if args.masks:
        os.makedirs(os.path.dirname(os.path.abspath(args.masks)), exist_ok=True)
        with open(args.masks, "w") as listing:
            for layer, area, pieces, moved in changed:
                listing.write(f"{names.get(layer, 'unnamed')} {layer[0]}/{layer[1]} {area:.4f} um2\n")
    print(f"mask comparison passed: {len(changed)} masks changed"
          + (f", listed in {args.masks}" if args.masks else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
