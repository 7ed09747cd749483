#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import math
import os
import re
import sys

import pin_list

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MIN_ROW = 14.0
CHAINS = 32
CHAIN_SPREAD = 8
M7_PITCH = 0.064
M7_RESERVED_EVERY = 3
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
ASYNC_PORTS = {"core_rst_n", "noc_rst_n"}
MACROS = {"fakeram_256x128": 21, "fakeregfile_128x64": 1}
SLVT_SHARE = 0.35
SPARE_KINDS = {"inv": ("INVx2_ASAP7_75t_R", 3), "buf": ("BUFx2_ASAP7_75t_R", 2), "nand": ("NAND2x1_ASAP7_75t_R", 2),
               "nor": ("NOR2x1_ASAP7_75t_R", 2), "aoi": ("AOI22x1_ASAP7_75t_R", 1), "oai": ("OAI22x1_ASAP7_75t_R", 1),
               "ao": ("AO22x1_ASAP7_75t_R", 1), "xor": ("XOR2x1_ASAP7_75t_R", 1), "xnor": ("XNOR2x1_ASAP7_75t_R", 1),
               "flop": ("SDFHx1_ASAP7_75t_R", 2)}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_REACH = 30.0
SPARE_SHARE = (0.01, 0.02)
CLOCK_PORTS = {"core_clk", "noc_clk"}

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


# LEF
def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


# DEF
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "PROPERTYDEFINITIONS",
            "NONDEFAULTRULES", "GROUPS", "REGIONS")


def statements(path):
    """Yields (section, words) for each statement; a statement ends at ';'."""
    section = None
    words = []
    ending = False
    with open(path) as text:
        for word in text.read().split():
            if ending:
                section, ending = None, False
            elif not words and word == "END":
                ending = True
            elif word == ";":
                if len(words) == 2 and words[0] in SECTIONS:
                    section = words[0]
                elif words:
                    yield section, words
                words = []
            else:
                words.append(word)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "blockages": []}
    for section, words in statements(path):
        head = words[0]
        if head == "UNITS":
            design["dbu"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif section == "COMPONENTS" and head == "-":
            name, master = unescape(words[1]), words[2]
            place = None
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
                place = (words[at], float(words[at + 2]), float(words[at + 3]), words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS" and head == "-":
            pin = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else None}
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    pin["at"] = (float(words[at + 2]), float(words[at + 3]))
            if "SPECIAL" not in words:
                design["pins"][unescape(words[1])] = pin
        elif section == "NETS" and head == "-":
            net = unescape(words[1])
            pins, wires = [], []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            layer = None
            points = []
            for word_index in range(index, len(words)):
                word = words[word_index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if layer and points:
                        wires.append((layer, points))
                    layer = words[word_index + 1]
                    points = []
                elif layer and word == "(" and words[word_index - 1] != "RECT":
                    # A patch's RECT holds offsets from the point before it, not a point.
                    x, y = words[word_index + 1], words[word_index + 2]
                    points.append((x, y))
            if layer and points:
                wires.append((layer, points))
            design["nets"][net] = (pins, wires)
        elif section == "SPECIALNETS" and head == "-":
            design["special"].append(words)
        elif section == "BLOCKAGES" and head == "-" and "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
            numbers = [float(w) for w in words[words.index("RECT") + 1:] if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append((layer, numbers))
    return design


def read_config(path):
    """Reads a flow config.mk as make reads its assignments: include lines
    are followed, a later assignment wins, += appends, ?= sets only an unset
    name, and $(NAME) is expanded when read, or at once after :=."""
    raw = {}
    read_assignments(path, raw)

    def expand(text, depth=0):
        if depth > 16:
            return text
        return re.sub(r"\$\((\w+)\)",
                      lambda match: expand(raw[match.group(1)], depth + 1) if match.group(1) in raw else match.group(0),
                      text)

    return {name: expand(value) for name, value in raw.items()}


def read_assignments(path, raw):
    here = os.path.dirname(os.path.abspath(path))

    def expand(text):
        # The one function that the configs use: the folder of the file being read.
        text = text.replace("$(dir $(lastword $(MAKEFILE_LIST)))", here + "/")
        return re.sub(r"\$\((\w+)\)", lambda match: raw.get(match.group(1), match.group(0)), text)

    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0]
            include = re.match(r"\s*-?include\s+(.+?)\s*$", line)
            if include:
                for name in expand(include.group(1)).split():
                    name = os.path.normpath(os.path.join(here, name))
                    if not os.path.isfile(name):
                        raise FileNotFoundError(f"{path} includes {name}, which is missing")
                    read_assignments(name, raw)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*([?:+]?)=\s*(.*?)\s*$", line)
            if not match:
                continue
            name, kind, value = match.groups()
            if kind == "?" and name in raw:
                continue
            if kind == ":":
                value = expand(value)
            raw[name] = f"{raw[name]} {value}".strip() if kind == "+" and name in raw else value


# FLOORPLAN
ROW_HEIGHT = 0.27
OUTLINE_TOLERANCE = 0.001


def outline(design):
    """Die and core in um; the core is the box of the rows."""
    dbu = design["dbu"]
    die = tuple(v / dbu for v in design["die"])
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] * r[3] for r in rows) / dbu, max(r[1] for r in rows) / dbu + ROW_HEIGHT)
    return die, core


def check_outline(design, start, settings):
    die, core = outline(design)
    wanted = {}
    for key in ("DIE_AREA", "CORE_AREA"):
        numbers = settings.get(key, "").split()
        try:
            wanted[key] = tuple(float(n) for n in numbers)
        except ValueError:
            wanted[key] = ()
    for label, layout in (("layout", design), ("floorplan", start)):
        if layout is None:
            continue
        die, core = outline(layout)
        for key, have in (("DIE_AREA", die), ("CORE_AREA", core)):
            same = len(wanted[key]) == 4 and all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(have, wanted[key]))
            check(same, f"{label} {key.lower().replace('_', ' ')} as the config sets it: "
                        f"{' '.join(f'{v:.3f}' for v in have)} (config {settings.get(key)})")
    return outline(design)[1]


def check_floorplan(design, start, core, sizes, classes):
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"outline: core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 (target {ASPECT}:1)")
    if start:
        cells, macros = cell_area(start, sizes, classes)
        use = (cells + macros) / (width * height)
        check(abs(use - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization at the floorplan {100 * use:.1f}% (cells {cells:.0f} um2 with scan flops, "
              f"macros {macros:.0f} um2)")
    cells, macros = cell_area(design, sizes, classes)
    print(f"note: utilization after placement {100 * (cells + macros) / (width * height):.1f}%")
    slvt, logic = slvt_count((m for m, p in design["components"].values()), classes)
    check(slvt <= SLVT_SHARE * logic,
          f"SLVT {100 * slvt / max(1, logic):.1f}% of {logic} cells (at most {100 * SLVT_SHARE:.0f}%)")


# The cells that the share counts are those of the kit update's ECO round:
# every core cell and tie cell, without taps, fillers and decaps.
SLVT_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def slvt_count(masters, classes):
    slvt = logic = 0
    for master in masters:
        if classes.get(master) in SLVT_CLASSES:
            logic += 1
            slvt += master.endswith("_SL")
    return slvt, logic


def cell_area(design, sizes, classes):
    cells = macros = 0.0
    for name, (master, place) in design["components"].items():
        w, h = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros += w * h
        elif "WELLTAP" not in kind and "ENDCAP" not in kind and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += w * h
    return cells, macros


def box(place, size, dbu):
    status, x, y, orient = place
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x / dbu, y / dbu, x / dbu + w, y / dbu + h)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(b, margin):
    return (b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin)


# MACROS AND KEEP-OUTS
# The MAC array's registers give its place; each weight bank must turn its
# pin edge (west in R0) towards it.
ARRAY_CELLS = "u_pointwise.u_array."


def check_macros(design, start, core, halo, sizes, classes):
    dbu = design["dbu"]
    macros = {n: (m, p) for n, (m, p) in design["components"].items() if classes.get(m, "").startswith("BLOCK")}
    counts = {master: sum(1 for m, p in macros.values() if m == master) for master in MACROS}
    check(counts == MACROS, f"macros: {counts}")
    if start is not None:
        planned = {n: (m, p) for n, (m, p) in start["components"].items() if classes.get(m, "").startswith("BLOCK")}
        moved = [f"{n} {macros.get(n)} in the floorplan {planned.get(n)}" for n in sorted(set(planned) | set(macros))
                 if macros.get(n) is None or planned.get(n) is None or macros[n][0] != planned[n][0]
                 or macros[n][1][1:] != planned[n][1][1:]]
        check(planned and not moved, f"macros where the floorplan put them ({len(planned)}): {moved[:3]}")
    boxes = {}
    turned, outside = [], []
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            outside.append(f"{name} unplaced")
            continue
        status, x, y, orient = place
        if orient not in ("N", "FN"):
            turned.append(f"{name} {orient}")
        b = box(place, sizes[master], dbu)
        if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6:
            outside.append(name)
        boxes[name] = b
    check(not turned, f"macros in R0 or MY only: {turned[:3]}")
    check(not outside, f"macros placed inside the core: {outside[:3]}")

    array = [box(p, sizes[m], dbu) for n, (m, p) in design["components"].items()
             if n.startswith(ARRAY_CELLS) and p is not None and m in sizes]
    facing = []
    if array:
        array_x = sum(b[0] + b[2] for b in array) / (2 * len(array))
        for name, b in sorted(boxes.items()):
            if not re.search(r"u_wbank\D*\d+", name):
                continue
            wanted = "FN" if (b[0] + b[2]) / 2 < array_x else "N"
            if macros[name][1][3] != wanted:
                facing.append(f"{name} {macros[name][1][3]} at x {b[0]:.1f}")
        check(not facing, f"weight banks face the array at x {array_x:.1f} um, MY west of it and R0 east: "
                          f"{facing[:3]}")
    else:
        check(False, f"weight banks face the array: no cell {ARRAY_CELLS}* placed")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(grow(boxes[a], halo), boxes[b])]
    check(not clashes, f"macros keep {2 * halo:g} um apart (halos): {clashes[:3]}")

    intruders = []
    for name, (master, place) in design["components"].items():
        if name in macros or place is None or master not in sizes:
            continue
        b = box(place, sizes[master], dbu)
        for macro, mb in boxes.items():
            if overlap(b, grow(mb, halo)):
                intruders.append(name)
                break
    check(not intruders, f"no cell within the {halo:g} um halo of a macro: {intruders[:3]}")

    short, covered = [], []
    for x, y, count, step in design["rows"]:
        rb = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT)
        if rb[2] - rb[0] < MIN_ROW - 1e-6:
            short.append((rb[0], rb[1]))
        if any(overlap(rb, grow(mb, halo)) for mb in boxes.values()):
            covered.append((rb[0], rb[1]))
    check(not short, f"no row piece under {MIN_ROW:.0f} um: {short[:3]}")
    check(not covered, f"no row within the halo of a macro: {covered[:3]}")


# PINS
# With RESET_PINS = streams each reset stands on the edge of the handshakes
# that it gates: core_rst_n between the activation streams, noc_rst_n beside
# the NoC stream. Otherwise the resets are on the north edge.
def check_pins(design, core, settings):
    resets_at_streams = settings.get("RESET_PINS") == "streams"
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    width = die[2] - die[0]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if "at" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        sides = {"bottom": abs(y - die[1]) < 1, "top": abs(y - die[3]) < 1, "left": abs(x - die[0]) < 1,
                 "right": abs(x - die[2]) < 1}
        side = next((s for s, on in sides.items() if on), "inside")
        if name.startswith("act_in_"):
            wanted, layer, stretch = "bottom", "M5", (0, width / 2)
        elif name.startswith("act_out_"):
            wanted, layer, stretch = "bottom", "M5", (width / 2, width)
        elif name.startswith("noc_t"):
            wanted, layer, stretch = "left", "M4", None
        elif name == "core_rst_n" and resets_at_streams:
            wanted, layer, stretch = "bottom", "M5", None
        elif name == "noc_rst_n" and resets_at_streams:
            wanted, layer, stretch = "left", "M4", None
        else:
            wanted, layer, stretch = "top", "M5", None
        if side != wanted or pin.get("layer") != layer:
            wrong.append(f"{name} on {side} {pin.get('layer')}")
        elif stretch and not stretch[0] <= x - die[0] <= stretch[1]:
            wrong.append(f"{name} at x {x:.1f} outside its stretch")
    check(not wrong, f"pins on their sides and layers ({len(design['pins'])} pins, resets "
                     f"{'beside the streams' if resets_at_streams else 'north'}): {wrong[:4]}")


# PINS OF AN EARLIER RELEASE
# The die, every port's shapes and place, and the order along each edge must
# be those of the pin list, so that the level keeps its slot on the chip.
def pin_places(pin):
    return sorted((shape, port["at"] or (), port["orient"] or "") for port in pin["ports"]
                  for shape in port["shapes"] or [()])


def pin_change(name, have, listed, dbu):
    if have is None:
        return f"{name} missing"
    if listed is None:
        return f"{name} extra"
    if have["direction"] != listed["direction"]:
        return f"{name} {have['direction']}, listed {listed['direction']}"
    now, then = pin_places(have), pin_places(listed)
    if now == then:
        return None
    if len(now) != 1 or len(then) != 1 or () in (now[0][0], then[0][0]):
        return f"{name} {len(now)} shapes differ from the {len(then)} listed"
    (shape, at, orient), (listed_shape, listed_at, listed_orient) = now[0], then[0]
    changes = []
    if shape[0] != listed_shape[0]:
        changes.append(f"on {shape[0]}, listed {listed_shape[0]}")
    if shape[1:] != listed_shape[1:]:
        changes.append(f"shape {' '.join(f'{v / dbu:g}' for v in shape[1:])}, listed "
                       f"{' '.join(f'{v / dbu:g}' for v in listed_shape[1:])}")
    if at != listed_at:
        where = f"moved to {at[0] / dbu:g} {at[1] / dbu:g}" if at else "unplaced"
        changes.append(f"{where}, listed at {listed_at[0] / dbu:g} {listed_at[1] / dbu:g}"
                       if listed_at else f"{where}, listed unplaced")
    if orient != listed_orient:
        changes.append(f"turned {orient}, listed {listed_orient}")
    return f"{name} {', '.join(changes)}"


def check_pin_list(path, listing):
    try:
        have = pin_list.read_pins(path)
        listed = pin_list.read_list(listing)
    except (OSError, pin_list.PinListError) as error:
        check(False, f"die and pins as in {listing}: {error}")
        return
    differences = []
    if (have["die"], have["dbu"]) != (listed["die"], listed["dbu"]):
        differences.append(f"die {' '.join(map(str, have['die']))} units {have['dbu']}, listed "
                           f"{' '.join(map(str, listed['die']))} units {listed['dbu']}")
    dbu = listed["dbu"]
    for name in sorted(set(have["pins"]) | set(listed["pins"])):
        change = pin_change(name, have["pins"].get(name), listed["pins"].get(name), dbu)
        if change:
            differences.append(change)
    for edge in pin_list.EDGES:
        both = set(have["order"][edge]) & set(listed["order"][edge])
        now = [name for name in have["order"][edge] if name in both]
        then = [name for name in listed["order"][edge] if name in both]
        if now != then:
            swapped = [a for a, b in zip(now, then) if a != b]
            differences.append(f"order on the {edge} edge: {len(swapped)} pins out of order ({' '.join(swapped[:4])})")
    for difference in differences:
        print(f"note: pin list: {difference}")
    check(not differences, f"die and pins as in {listing} ({len(listed['pins'])} pins): "
                           f"{len(differences)} differ {differences[:3]}")


# LAYERS AND THE M7 RESERVATION
def check_layers(design, settings, sizes):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"signal layers end at M7 ({settings.get('MAX_ROUTING_LAYER')})")
    check(settings.get("MIN_ROUTING_LAYER", "M1") in SIGNAL_LAYERS, "signal layers start at M1 or above")
    high = [n for n, p in design["pins"].items() if p.get("layer") not in SIGNAL_LAYERS]
    check(not high, f"no signal pin above M7: {high[:3]}")
    wires = [(n, layer) for n, (pins, routes) in design["nets"].items() for layer, points in routes
             if layer not in SIGNAL_LAYERS and not layer.startswith("VIA")]
    check(not wires, f"no signal wire above M7: {wires[:3]}")

    reserved = sorted({round((b[0] + b[2]) / 2) for layer, b in design["blockages"] if layer == "M7"})
    tracks = math.floor((die[2] - die[0] - 0.016) / M7_PITCH) + 1
    expected = math.ceil(tracks / M7_RESERVED_EVERY)
    steps = {b - a for a, b in zip(reserved, reserved[1:])}
    pitch = round(M7_PITCH * M7_RESERVED_EVERY * dbu)
    check(len(reserved) == expected and steps <= {pitch},
          f"M7: {len(reserved)} of {tracks} tracks reserved every {pitch / dbu:.3f} um (wanted {expected})")
    reserved_set = set(reserved)

    step = round(M7_PITCH * dbu)
    first = reserved[0] if reserved else 0

    def reserved_at(x):
        # A shape whose centre lies within a track of a reserved one.
        near = first + round((x - first) / step) * step
        return any(abs(x - r) < step for r in (near - step, near, near + step) if r in reserved_set)

    landed = []
    keywords = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")
    for words in design["special"]:
        starts = [i for i, w in enumerate(words) if w in keywords] + [len(words)]
        for start, end in zip(starts, starts[1:]):
            layer = words[start + 1]
            points = [i for i in range(start, end) if words[i] == "("]
            if len(points) >= 2 and layer == "M7":
                landed.append(("M7 wire", words[1]))
            elif len(points) == 1:
                at = points[0]
                x = float(words[at + 1])
                via = words[at + 4] if at + 4 < end else ""
                if (layer == "M7" or via.startswith(("VIA67", "VIA78"))) and reserved_at(x):
                    landed.append((via, x / dbu))
    check(not landed, f"supplies on M7 only as landings off the reserved tracks: {landed[:3]}")

    on_track = []
    for name, (pins, routes) in design["nets"].items():
        for layer, points in routes:
            if layer != "M7":
                continue
            for x, y in points:
                if x != "*" and reserved_at(float(x)):
                    on_track.append(name)
    check(not on_track, f"no signal on a reserved M7 track: {on_track[:3]}")


def previous_x(words, index):
    for back in range(index - 1, max(index - 6, 0), -1):
        if words[back] == ")" and re.fullmatch(r"-?\d+", words[back - 2]):
            return float(words[back - 2])
    return None


# SCAN
def check_scan(design, used=()):
    comps = design["components"]
    nets = design["nets"]
    pin_net = {}
    drivers = {}
    loads = {}
    outputs = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
    for net, (pins, routes) in nets.items():
        for comp, pin in pins:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                continue
            if pin in outputs:
                drivers[net] = (comp, pin)
            else:
                loads.setdefault(net, []).append((comp, pin))
    port_of = {}
    for net, (pins, routes) in nets.items():
        for comp, pin in pins:
            if comp == "PIN":
                port_of[net] = pin
    clocks = {}

    def master(comp):
        return comps[comp][0] if comp in comps else ""

    def clock_of(net):
        if net not in clocks:
            clocks[net] = trace_clock(net)
        return clocks[net]

    def trace_clock(net):
        for _ in range(64):
            if net in port_of:
                return port_of[net]
            if net not in drivers:
                return None
            comp, pin = drivers[net]
            m = master(comp)
            if m.startswith("ICG"):
                net = pin_net.get((comp, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", m):
                net = pin_net.get((comp, "A"))
            else:
                return None
        return None

    def first_stage(flop):
        clock = clock_of(pin_net.get((flop, "CLK")))
        net = pin_net.get((flop, "D"))
        for _ in range(16):
            if net is None:
                return False
            if net in port_of:
                return port_of[net] in ASYNC_PORTS
            if net not in drivers:
                return False
            comp, pin = drivers[net]
            m = master(comp)
            if m.startswith(("SDFH", "DFF")):
                return clock_of(pin_net.get((comp, "CLK"))) != clock
            if not re.match(r"(BUF|INV|HB)", m):
                return False
            net = pin_net.get((comp, "A"))
        return False

    def next_link(net, chain):
        """The next scan flop, lockup latch or the chain's scan output behind a
        net, through the buffers and inverters that repair may have added."""
        frontier, visited = [net], set()
        while frontier:
            net = frontier.pop(0)
            if net is None or net in visited:
                continue
            visited.add(net)
            if port_of.get(net) == f"scan_out[{chain}]":
                return (None, None, "port")
            for comp, pin in loads.get(net, []):
                m = master(comp)
                if m.startswith("SDFH") and pin == "SI":
                    return (comp, "QN", "flop")
                if m.startswith("DLL") and pin == "D":
                    return (comp, "Q", "latch")
            for comp, pin in loads.get(net, []):
                if re.match(r"(BUF|INV|HB)", master(comp)) and pin == "A":
                    frontier.append(pin_net.get((comp, "Y")))
        return None

    plain = [n for n, (m, p) in comps.items() if m.startswith(("DFFHQN", "DFFHQx", "DFFLQ"))]
    check(not plain, f"every flop but the reset synchronizers is a scan flop: {plain[:3]}")
    scan_flops = {n for n, (m, p) in comps.items() if m.startswith("SDFH") and (not n.startswith("spare_") or n in used)}

    lengths, ends, clock_changes, seen, broken = [], [], [], set(), []
    before_latches = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops, previous_clock, previous_latch = [], None, False
        for _ in range(len(scan_flops) + 100):
            step = next_link(net, chain)
            if step is None:
                break
            comp, out, kind = step
            if kind == "port":
                break
            if kind == "flop":
                clock = clock_of(pin_net.get((comp, "CLK")))
                if previous_clock and clock != previous_clock and not previous_latch:
                    clock_changes.append((chain, comp))
                previous_clock, previous_latch = clock, False
                if comp in seen:
                    break
                seen.add(comp)
                flops.append(comp)
            else:
                previous_latch = True
                if flops:
                    before_latches.append(flops[-1])
            net = pin_net.get((comp, out))
        reached = step is not None and step[2] == "port"
        if not reached:
            broken.append(chain)
        lengths.append(len(flops))
        if flops:
            ends += [flops[0], flops[-1]]
    check(not broken, f"{CHAINS} chains run from scan_in to scan_out; broken: {broken[:8]}")
    if lengths and max(lengths):
        check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
              f"chain lengths {min(lengths)} to {max(lengths)} (within {CHAIN_SPREAD})")
        check(seen == scan_flops, f"every scan flop is in a chain ({len(seen)} of {len(scan_flops)})")
        check(not clock_changes, f"a lockup latch wherever a chain changes clock: {clock_changes[:3]}")
        synchronizer_ends = [f for f in ends + before_latches if first_stage(f)]
        check(not synchronizer_ends,
              f"no chain starts or ends on a synchronizer's first stage, nor feeds a lockup latch from one: "
              f"{synchronizer_ends[:3]}")
    else:
        check(False, "scan chains stitched")


# SPARE CELLS
def check_spares(design, sizes, classes, used=None):
    dbu = design["dbu"]
    comps = design["components"]
    clusters = {}
    strays = []
    for name, (master, place) in comps.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(\d+)_(tie|([a-z]+)(\d+))", name)
        if not match or place is None:
            strays.append(name)
            continue
        clusters.setdefault(match.group(1), {})[name] = master
    check(clusters and not strays, f"spare cells named spare_CLUSTER_KIND and placed: {len(clusters)} clusters, "
          f"strays {strays[:3]}")
    if not clusters:
        return

    wanted = {f"{kind}{index}": master for kind, (master, count) in SPARE_KINDS.items() for index in range(count)}
    wanted["tie"] = SPARE_TIE
    incomplete = [f"spare_{c}: {sorted(set(wanted.items()) ^ set((n[len(c) + 7:], m) for n, m in cells.items()))[:2]}"
                  for c, cells in sorted(clusters.items())
                  if {n[len(c) + 7:]: m for n, m in cells.items()} != wanted]
    check(not incomplete, f"every cluster holds the full mix of {len(wanted) - 1} spares and a tie cell: "
          f"{incomplete[:3]}")
    counts = {}
    for cells in clusters.values():
        for name, master in cells.items():
            counts[master] = counts.get(master, 0) + 1
    for master in sorted(counts):
        print(f"note: spare {master}: {counts[master]}")
    banned = sorted(m for m in counts if re.match(r"(FA|HA)", m) or (m.startswith(("SDF", "DFF")) and m.endswith("_SL")))
    check(not banned, f"no spare is an adder or an SLVT flop: {banned}")

    # Ties and clocks
    pin_net, drivers, port_of, spare_pins, net_size = {}, {}, {}, {}, {}
    for net, (pins, routes) in design["nets"].items():
        net_size[net] = len(pins)
        for comp, pin in pins:
            pin_net[(comp, pin)] = net
            if comp.startswith("spare_"):
                spare_pins.setdefault(comp, {})[pin] = net
            if comp == "PIN":
                port_of[net] = pin
            elif pin in ("Y", "QN", "L", "H", "GCLK"):
                drivers[net] = (comp, pin)

    def clock_port(net):
        for _ in range(64):
            if net in port_of:
                return port_of[net]
            comp, pin = drivers.get(net, (None, None))
            if comp is None:
                return None
            master = comps[comp][0]
            if master.startswith("ICG"):
                net = pin_net.get((comp, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((comp, "A"))
            else:
                return None
        return None

    listed = set(used or ())
    untied, driven, unclocked, unused_listed = [], [], [], []
    for cluster, cells in sorted(clusters.items()):
        low = pin_net.get((f"spare_{cluster}_tie", "L"))
        for name, master in cells.items():
            if name.endswith("_tie"):
                continue
            inputs = {"INV": 1, "BUF": 1, "NAN": 2, "NOR": 2, "AOI": 4, "OAI": 4, "AO2": 4, "XOR": 2, "XNO": 2,
                      "SDF": 3}[master[:3]]
            connected = sum(1 for pin in spare_pins.get(name, {}) if pin not in ("Y", "QN", "CLK"))
            if name in listed:
                # A used spare may keep inputs on the tie cell (an AOI22 as a NAND2), but its
                # output must drive something and no input may float.
                wiring = sorted(f"{pin} on {net}" for pin, net in spare_pins.get(name, {}).items()
                                if pin != "CLK" and net != low)
                print(f"note: used spare {name} {master} in cluster {cluster}: {', '.join(wiring) or 'all on the tie'}")
                loads = sum(net_size[net] - 1 for pin, net in spare_pins.get(name, {}).items() if pin in ("Y", "QN"))
                if not loads:
                    unused_listed.append(f"{name}: output drives nothing")
                if connected != inputs:
                    unused_listed.append(f"{name}: {connected} of {inputs} inputs")
            for pin, net in spare_pins.get(name, {}).items():
                if pin == "CLK":
                    if clock_port(net) not in CLOCK_PORTS:
                        unclocked.append(name)
                elif name in listed:
                    continue
                elif pin in ("Y", "QN"):
                    driven.append(f"{name}/{pin}" + (f" on {net}, not listed as used" if used is not None else ""))
                elif net != low or low is None:
                    untied.append(f"{name}/{pin}" + (f" on {net}, not listed as used" if used is not None else ""))
            if name not in listed and connected != inputs:
                untied.append(f"{name}: {connected} of {inputs} inputs")
    if used is None:
        check(not untied, f"every spare input on its cluster's tie cell: {untied[:3]}")
        check(not driven, f"no spare output connected: {driven[:3]}")
    else:
        check(not untied, f"every input of an unused spare on its cluster's tie cell: {untied[:3]}")
        check(not driven, f"no output of an unused spare connected: {driven[:3]}")
    check(not unclocked, f"every spare flop on the clock tree of a clock port: {unclocked[:3]}")
    if used is not None:
        spares = {name for cells in clusters.values() for name in cells if not name.endswith("_tie")}
        unused_listed += [f"{name}: not a spare gate or flop of this layout" for name in sorted(listed - spares)]
        check(not unused_listed, f"every listed spare is used, with its output connected and no input open "
              f"({len(listed)} listed): {unused_listed[:3]}")

    # Share and reach
    logic = []
    for name, (master, place) in comps.items():
        kind = classes.get(master, "")
        if name.startswith("spare_") or place is None or not kind.startswith("CORE") or "WELLTAP" in kind \
                or "SPACER" in kind or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        b = box(place, sizes[master], dbu)
        logic.append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
    spares = sum(len(cells) - 1 for cells in clusters.values())
    share = spares / max(1, len(logic))
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], f"{spares} spares, {100 * share:.2f}% of {len(logic)} logic cells "
          f"({100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%)")
    centers = []
    for cluster, cells in sorted(clusters.items()):
        boxes = [box(comps[name][1], sizes[comps[name][0]], dbu) for name in cells]
        centers.append((cluster, sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                        sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    farthest, where = 0.0, None
    cell = max(SPARE_REACH, 1.0)
    grid = {}
    for cluster, x, y in centers:
        grid.setdefault((int(x // cell), int(y // cell)), []).append((x, y))
    for x, y in logic:
        best = None
        ring = 1
        while best is None or best > (ring - 1) * cell:
            gx, gy = int(x // cell), int(y // cell)
            near = [c for i in range(gx - ring, gx + ring + 1) for j in range(gy - ring, gy + ring + 1)
                    for c in grid.get((i, j), [])]
            if near:
                best = min(math.hypot(x - cx, y - cy) for cx, cy in near)
            ring += 1
            if ring > 64:
                break
        if best is None or best > farthest:
            farthest, where = (best if best is not None else float("inf")), (x, y)
    check(farthest <= SPARE_REACH, f"every logic cell within {SPARE_REACH:.0f} um of a spare cluster's center "
          f"(farthest {farthest:.1f} um, at {where[0]:.1f} {where[1]:.1f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--used-spares", help="spare cells that a metal fix uses, one a line")
    parser.add_argument("--pins", help="pin list of an earlier release, written by checks/pin_list.py")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(LEF_DIR, f"{m}.lef") for m in MACROS]
    sizes, classes = read_lefs(lefs)
    if not os.path.isfile(args.config):
        print(f"FAIL cannot read {args.config}")
        return 1
    try:
        settings = read_config(args.config)
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    halo_ok = len(halo) == 2 and halo[0] == halo[1] and re.fullmatch(r"\d+(\.\d*)?", halo[0]) and float(halo[0]) > 0
    check(bool(halo_ok), f"macro halo setting, the same on every side ({settings.get('MACRO_PLACE_HALO')})")
    halo = float(halo[0]) if halo_ok else 0.0

    used = None
    if args.used_spares:
        if not os.path.isfile(args.used_spares):
            print(f"FAIL cannot read {args.used_spares}")
            return 1
        with open(args.used_spares) as listing:
            used = [line.strip() for line in listing if line.strip()]

    design = read_def(args.placed)
    start = read_def(args.floorplan) if args.floorplan else None
    core = check_outline(design, start, settings)
    check_floorplan(design, start, core, sizes, classes)
    check_macros(design, start, core, halo, sizes, classes)
    check_pins(design, core, settings)
    if args.pins:
        check_pin_list(args.placed, args.pins)
    check_layers(design, settings, sizes)
    check_scan(design, used or ())
    check_spares(design, sizes, classes, used)

    print(f"{len(failures)} failed" if failures else "layout check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
