#!/usr/bin/env python3
"""Writes the pin list of a DEF: its die area, every port with its direction,
shapes, location and orientation, and the order of the pins along each edge."""
import argparse
import os
import shlex
import sys

EDGES = ("bottom", "right", "top", "left")
SUPPLY_USES = {"POWER", "GROUND"}

# Orientation of a shape about its pin's location, as (x, y) to (x', y').
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class PinListError(Exception):
    pass


# DEF
def pin_statements(path):
    """Yields the words of UNITS, DIEAREA and of each statement in PINS."""
    words, inside = [], False
    with open(path) as text:
        for line in text:
            head = line.split(None, 1)[:1]
            if not inside:
                if head == ["PINS"]:
                    inside = True
                elif head in (["UNITS"], ["DIEAREA"]):
                    yield line.replace(";", " ").split()
                continue
            if head == ["END"]:
                return
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
    if inside:
        raise PinListError(f"{path}: PINS has no END")


def numbers_at(words, index, count):
    """The count integers from index on, in brackets, and the index after them."""
    values = []
    while len(values) < count or (index < len(words) and words[index] == ")"):
        if index >= len(words):
            raise PinListError(f"short statement: {' '.join(words[:3])}")
        if words[index] not in ("(", ")"):
            if not words[index].lstrip("-").isdigit():
                raise PinListError(f"pin {words[1]}: cannot read {words[index]}")
            values.append(int(words[index]))
        index += 1
    return values, index


def parse_pin(words):
    name = words[1].replace("\\", "")
    pin = {"name": name, "direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            if word != "NET":
                pin[word.lower()] = words[index + 1]
            index += 2
            continue
        if word == "SPECIAL":
            index += 1
            continue
        if word == "PORT" or port is None:
            port = {"shapes": [], "at": None, "orient": None}
            pin["ports"].append(port)
            if word == "PORT":
                index += 1
                continue
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            rect, index = numbers_at(words, index, 4)
            port["shapes"].append((layer, min(rect[0], rect[2]), min(rect[1], rect[3]),
                                   max(rect[0], rect[2]), max(rect[1], rect[3])))
        elif word in ("PLACED", "FIXED", "COVER"):
            point, index = numbers_at(words, index + 1, 2)
            port["at"] = tuple(point)
            port["orient"] = words[index]
            index += 1
        else:
            # POLYGON, VIA and the rest are not used by the flow's pin placer.
            raise PinListError(f"pin {name}: cannot read {word}")
    return pin


def read_pins(path):
    design = {"dbu": None, "die": None, "pins": {}}
    for words in pin_statements(path):
        if words[0] == "UNITS":
            design["dbu"] = int(float(words[3]))
        elif words[0] == "DIEAREA":
            points = [int(w) for w in words if w.lstrip("-").isdigit()]
            if len(points) != 4:
                raise PinListError(f"{path}: die area is not a rectangle")
            design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[0] == "-":
            pin = parse_pin(words)
            design["pins"][pin["name"]] = pin
        else:
            raise PinListError(f"{path}: cannot read {' '.join(words[:4])}")
    if design["dbu"] is None or design["die"] is None or not design["pins"]:
        raise PinListError(f"{path}: no units, die area or pins")
    design["order"] = edge_order(design)
    return design


# EDGES
def shape_box(shape, at, orient):
    layer, x1, y1, x2, y2 = shape
    corners = [TURNS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [at[0] + x for x, y in corners]
    ys = [at[1] + y for x, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(pin, die):
    """The die edge that a signal pin's shape touches, or None."""
    if pin["use"] in SUPPLY_USES or len(pin["ports"]) != 1:
        return None
    port = pin["ports"][0]
    if port["at"] is None or port["orient"] not in TURNS or not port["shapes"]:
        return None
    x1, y1, x2, y2 = shape_box(port["shapes"][0], port["at"], port["orient"])
    touches = {"bottom": y1 == die[1], "right": x2 == die[2], "top": y2 == die[3], "left": x1 == die[0]}
    return next((edge for edge in EDGES if touches[edge]), None)


def edge_order(design):
    order = {edge: [] for edge in EDGES}
    for name, pin in design["pins"].items():
        edge = edge_of(pin, design["die"])
        if edge:
            x, y = pin["ports"][0]["at"]
            order[edge].append((x if edge in ("bottom", "top") else y, name))
    return {edge: [name for along, name in sorted(pins)] for edge, pins in order.items()}


# LIST
def port_lines(pin):
    for port in pin["ports"]:
        at = " ".join(str(v) for v in port["at"]) if port["at"] else "- -"
        for shape in sorted(port["shapes"]) or [("-", "-", "-", "-", "-")]:
            yield (f"pin {pin['name']} {pin['direction']} {' '.join(str(v) for v in shape)} "
                   f"at {at} {port['orient'] or '-'}")


def pin_lines(design):
    yield f"die {' '.join(str(v) for v in design['die'])} units {design['dbu']}"
    for name in sorted(design["pins"]):
        yield from port_lines(design["pins"][name])
    for edge in EDGES:
        yield f"order {edge} {' '.join(design['order'][edge])}".rstrip()


def read_list(path):
    """Reads a pin list back into the form of read_pins."""
    design = {"dbu": None, "die": None, "pins": {}, "order": {}}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or (number == 1 and words[0] == "#"):
                continue
            try:
                if words[0] == "die" and len(words) == 7 and words[5] == "units":
                    design["die"] = tuple(int(w) for w in words[1:5])
                    design["dbu"] = int(words[6])
                elif words[0] == "pin" and len(words) == 12 and words[8] == "at":
                    pin = design["pins"].setdefault(words[1], {"name": words[1], "direction": words[2],
                                                               "ports": {}})
                    at = None if words[9] == "-" else (int(words[9]), int(words[10]))
                    orient = None if words[11] == "-" else words[11]
                    port = pin["ports"].setdefault((at, orient), {"shapes": [], "at": at, "orient": orient})
                    if words[3] != "-":
                        port["shapes"].append((words[3],) + tuple(int(w) for w in words[4:8]))
                elif words[0] == "order" and words[1] in EDGES and words[1] not in design["order"]:
                    design["order"][words[1]] = words[2:]
                else:
                    raise ValueError
            except ValueError:
                raise PinListError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if design["die"] is None or not design["pins"] or set(design["order"]) != set(EDGES):
        raise PinListError(f"{path}: no die line, pins or edge orders")
    for pin in design["pins"].values():
        pin["ports"] = list(pin["ports"].values())
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--database", help="what the DEF is, for the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_pins(args.layout)
    except (OSError, PinListError) as error:
        sys.exit(f"FAIL {error}")
    command = " ".join(["python3", "checks/" + os.path.basename(__file__)] + [shlex.quote(a) for a in sys.argv[1:]])
    with open(args.out, "w") as listing:
        source = args.layout + (f", {args.database}" if args.database else "")
        listing.write(f"# Written by checks/pin_list.py from {source}: {command}\n")
        for line in pin_lines(design):
            listing.write(line + "\n")
    print(f"{args.out}: {len(design['pins'])} pins, "
          + ", ".join(f"{len(design['order'][edge])} {edge}" for edge in EDGES))


if __name__ == "__main__":
    main()
