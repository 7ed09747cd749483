"""Picture of a metal fix: the wiring that it adds and removes against its start,
over the outlines of the cells, with the used spares filled."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

WIRING = {"M2": (20, 0), "V1": (21, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0), "M4": (40, 0),
          "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the fix")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    start, fix = db.Layout(), db.Layout()
    start.read(args.start)
    fix.read(args.fix)
    area = db.DBox(*args.area).to_itype(fix.dbu)
    used = set(open(args.used).read().split())

    picture = db.Layout()
    picture.dbu = fix.dbu
    top = picture.create_cell("fix")
    cells = picture.layer(1, 0)
    spares = picture.layer(2, 0)
    added = picture.layer(3, 0)
    removed = picture.layer(4, 0)

    # CELLS
    fix_top = fix.top_cell()
    for instance in fix_top.each_inst():
        box = instance.bbox()
        if box.overlaps(area):
            top.shapes(cells).insert(box)
    units = None
    with open(args.def_path) as listing:
        for line in listing:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in used:
                master = fix.cell(match.group(2))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                size = master.dbbox()
                top.shapes(spares).insert(db.DBox(x, y, x + size.width(), y + size.height()).to_itype(fix.dbu))

    # WIRING
    for layer, (number, datatype) in WIRING.items():
        start_index, fix_index = start.find_layer(number, datatype), fix.find_layer(number, datatype)
        if start_index is None or fix_index is None:
            continue
        before = db.Region(start.top_cell().begin_shapes_rec_touching(start_index, area))
        after = db.Region(fix_top.begin_shapes_rec_touching(fix_index, area))
        top.shapes(added).insert(after - before)
        top.shapes(removed).insert(before - after)

    # VIEW
    print(f"cells {top.shapes(cells).size()}, used spares {top.shapes(spares).size()}, "
          f"added {top.shapes(added).size()}, removed {top.shapes(removed).size()} shapes")
    scratch = args.png + ".gds"
    picture.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(scratch, False)
    view.clear_layers()
    for layer, color, dither in ((1, 0xc8c8c8, 1), (2, 0x2060ff, 0), (4, 0xff8000, 0), (3, 0xe00000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*args.area))
    width = 700
    height = int(width * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0]))
    view.save_image(args.png, width, height)
    os.remove(scratch)


if __name__ == "__main__":
    main()
