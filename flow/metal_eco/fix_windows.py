#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

from hold_nets import layer_widths, sections, statements

# The deck runs on windows of about 10 um that split the die evenly, 38 by 24
# on this die. Each clip that it writes holds every shape within about 0.6 um
# of its window, so a window is found again from the vias of its clip.
WINDOW_UM = 10.0
CLIP_HALO_UM = 0.7
CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


# DEF
def via_shapes(lef_path):
    """Layer rectangles of each via of the technology LEF, in um."""
    vias, name, layer = {}, None, None
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer and words[:1] == ["RECT"]:
                vias[name].append((layer, *(float(value) for value in words[1:5])))
            elif name and words == ["END", name]:
                name = None
    return vias


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def net_routing(text):
    start, end = sections(text, "NETS")
    found = {}
    for name, statement in statements(text[start:end].split("\n", 2)[2]):
        at = statement.find("+ ROUTED")
        found[name] = " ".join(statement[at + len("+ ROUTED"):].split()) if at >= 0 else ""
    return found


def routing_shapes(routing):
    """Wires, vias and patches of one net, in database units, as comparable keys."""
    shapes = set()
    for part in routing.split(" NEW ") if routing else []:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        if tokens[:1] == ["TAPER"]:
            tokens.pop(0)
        if tokens[:1] in (["VIRTUAL"], ["TAPERRULE"], ["STYLE"]) or "MASK" in tokens:
            raise SystemExit(f"wiring option not handled: {part[:80]}")
        points, index = [], 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = points[-1]
                shapes.add(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            else:
                shapes.add(("via", token, *points[-1]))
                index += 1
        for first, second in zip(points, points[1:]):
            if first != second:
                shapes.add(("wire", layer, *min(first, second), *max(first, second)))
    return shapes


def boxes(shape, widths, vias, units):
    """Rectangles in um that a shape draws, each with its layer."""
    kind, name, *values = shape
    if kind == "via":
        x, y = (value / units for value in values)
        rects = vias.get(name) or [("unknown", -0.05, -0.05, 0.05, 0.05)]
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in rects]
    x1, y1, x2, y2 = (value / units for value in values)
    if kind == "wire":
        half = widths[name] / 2
        return [(name, x1 - half, y1 - half, x2 + half, y2 + half)]
    return [(name, x1, y1, x2, y2)]


# WINDOWS
class Grid:
    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.step_x = width / self.columns
        self.step_y = height / self.rows

    def touched(self, left, bottom, right, top):
        columns = range(max(0, math.floor(left / self.step_x)), min(self.columns - 1, math.floor(right / self.step_x)) + 1)
        rows = range(max(0, math.floor(bottom / self.step_y)), min(self.rows - 1, math.floor(top / self.step_y)) + 1)
        return {(column, row) for column in columns for row in rows}

    def box(self, window):
        column, row = window
        return (column * self.step_x, row * self.step_y, (column + 1) * self.step_x, (row + 1) * self.step_y)

    def clip_window(self, left_max, bottom_max, right_min, top_min):
        """The windows whose halo every shape of a clip touches."""
        columns = range(math.ceil((left_max - CLIP_HALO_UM) / self.step_x) - 1,
                        math.floor((right_min + CLIP_HALO_UM) / self.step_x) + 1)
        rows = range(math.ceil((bottom_max - CLIP_HALO_UM) / self.step_y) - 1,
                     math.floor((top_min + CLIP_HALO_UM) / self.step_y) + 1)
        return [(column, row) for column in columns for row in rows]


def label(window):
    return f"c{window[0]}r{window[1]}"


def drawn_windows(folder, grid):
    import klayout.db as db
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        raise SystemExit(f"no window clips in {folder}")
    drawn = {}
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        left_max = bottom_max = -math.inf
        right_min = top_min = math.inf
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in CUT_LAYERS:
                continue
            for shape in db.Region(top.begin_shapes_rec(index)).each():
                box = shape.bbox()
                left_max, bottom_max = max(left_max, box.left), max(bottom_max, box.bottom)
                right_min, top_min = min(right_min, box.right), min(top_min, box.top)
        found = grid.clip_window(left_max * layout.dbu, bottom_max * layout.dbu,
                                 right_min * layout.dbu, top_min * layout.dbu)
        if len(found) != 1:
            raise SystemExit(f"{clip}: no single window fits the clip ({len(found)})")
        drawn[found[0]] = os.path.basename(clip)
    return drawn


def read_markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        raise SystemExit(f"cannot read {path}")
    markers = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 5:
                markers.append((words[0], *(float(value) for value in words[1:])))
    return markers


def drc_result(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"cannot read {path}")
    report = json.load(open(path))
    drc = report["checks"].get("drc")
    if not drc:
        raise SystemExit(f"{path} has no drc check")
    figures = {name: value.get("value") for name, value in drc.get("figures", {}).items()}
    failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
    return drc["status"], figures.get("drc_violations"), figures.get("drc_stock_markers"), failed


def on_wiring(marker, rects, margin=0.005):
    """A marker of a rule on a layer that touches a rectangle of that layer."""
    rule, left, bottom, right, top = marker
    layers = set(rule.split("."))
    return any(layer in layers and left <= r + margin and right >= l - margin
               and bottom <= t + margin and top >= b - margin
               for layer, l, b, r, t in rects)


def main():
    parser = argparse.ArgumentParser(description="DRC windows of a metal fix and their coverage by the deck's runs")
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--fix", required=True, help="DEF of the fix")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="standard-cell LEF, for the spares' outlines")
    parser.add_argument("--drc", action="append", default=[], help="sign-off output folder of a DRC run")
    args = parser.parse_args()

    start_text, fix_text = open(args.start).read(), open(args.fix).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", fix_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", fix_text).groups()]
    grid = Grid((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    widths, vias = layer_widths(args.tech_lef), via_shapes(args.tech_lef)
    sizes = cell_sizes(args.cell_lef)

    # Changed wiring
    start_nets, fix_nets = net_routing(start_text), net_routing(fix_text)
    changed, added_rects, removed_rects = {}, [], []
    touched = open(args.touched).read().split()
    for net in touched:
        if net not in fix_nets:
            raise SystemExit(f"touched net {net} is not in {args.fix}")
        before, after = routing_shapes(start_nets.get(net, "")), routing_shapes(fix_nets[net])
        for side, shapes, rects in (("added", after - before, added_rects), ("removed", before - after, removed_rects)):
            for shape in shapes:
                for rect in boxes(shape, widths, vias, units):
                    rects.append(rect)
                    for window in grid.touched(*rect[1:]):
                        changed.setdefault(window, set()).add(f"{side} {net}")

    # Used spares
    for spare in open(args.used).read().split():
        found = re.search(rf"-\s+{re.escape(spare)}\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", fix_text)
        if not found or found.group(1) not in sizes:
            raise SystemExit(f"used spare {spare} has no place or no size")
        width, height = sizes[found.group(1)]
        x, y = int(found.group(2)) / units, int(found.group(3)) / units
        for window in grid.touched(x, y, x + width, y + height):
            changed.setdefault(window, set()).add(f"spare {spare}")

    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um, "
          f"c0r0 at the die's lower left")
    print(f"{len(touched)} touched nets: {len(added_rects)} shapes added, {len(removed_rects)} removed; "
          f"{len(changed)} changed windows")
    for window in sorted(changed):
        left, bottom, right, top = grid.box(window)
        kinds = sorted({what.split()[0] for what in changed[window]})
        print(f"changed {label(window)} x {left:.3f} to {right:.3f} y {bottom:.3f} to {top:.3f}: "
              f"{' '.join(kinds)} ({len(changed[window])} nets and spares)")

    # Runs of the deck
    failures = []
    covered = set()
    for folder in args.drc:
        drawn = drawn_windows(os.path.join(folder, "drc"), grid)
        status, violations, stock, failed = drc_result(folder)
        overlap = sorted(set(drawn) & set(changed))
        covered |= set(overlap)
        print(f"run {folder}: drc {status}, {violations} markers judged, {stock} stock; "
              f"{len(drawn)} windows drawn, {len(overlap)} changed: {' '.join(label(w) for w in overlap)}")
        if status != "pass":
            failures.append(f"{folder}: drc {status} ({', '.join(failed)})")
        markers = read_markers(os.path.join(folder, "drc"))
        inside = [m for m in markers if any(w in changed for w in grid.touched(*m[1:]))]
        on_fix = [m for m in inside if on_wiring(m, added_rects)]
        rules = sorted({m[0] for m in inside})
        print(f"  markers in changed windows: {len(inside)} ({' '.join(rules) or 'none'}); "
              f"on added wiring of their own layer: {len(on_fix)}")
        for marker in on_fix:
            print(f"  marker on the fix: {marker[0]} at ({marker[1]:.3f} {marker[2]:.3f}) ({marker[3]:.3f} {marker[4]:.3f})")

    missing = sorted(set(changed) - covered)
    print(f"union: {len(covered)} of {len(changed)} changed windows drawn; not drawn: "
          f"{' '.join(label(w) for w in missing) or 'none'}")
    if missing:
        failures.append(f"{len(missing)} changed windows not drawn")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
