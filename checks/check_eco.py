#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

SHOWN = 5
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLIES = ("VDD", "VSS")

failures = []


def check(ok, what, details=()):
    print(("PASS " if ok else "FAIL ") + what)
    for line in list(details)[:SHOWN]:
        print("    " + line)
    if not ok:
        failures.append(what)


# LEF
def block_masters(paths):
    masters = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(name)
    return masters


# DEF
def statements(path, wanted):
    """Yields (section, tokens) for each statement of the wanted sections; the rest is skipped by line."""
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if words and words[0] in wanted and words[-1] == ";":
                    section = words[0]
                continue
            if line.lstrip().startswith("END " + section):
                if tokens:
                    raise ValueError(f"{path}: statement not ended in {section}: {' '.join(tokens[:8])}")
                section = None
                continue
            for word in line.split():
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise ValueError(f"{path}: ends inside {section}")


def placement(tokens):
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            return (tokens[index + 2], tokens[index + 3], tokens[index + 5])
    return ("unplaced",)


def options(tokens):
    """Splits a statement after its name into '+' options, each a tuple of words."""
    groups = []
    for word in tokens:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return [tuple(group) for group in groups]


def read_pin(tokens):
    attributes, ports = [], []
    port = None
    for option in options(tokens):
        if option[0] == "PORT":
            port = [[], ()]
            ports.append(port)
        elif option[0] in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = [[], ()]
                ports.append(port)
            port[0].append(" ".join(option))
        elif option[0] in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = [[], ()]
                ports.append(port)
            port[1] = option
        else:
            attributes.append(option)
    return tuple(sorted(attributes)), tuple((tuple(sorted(shapes)), place) for shapes, place in ports)


def read_wiring(tokens, start):
    """Reads special wiring from tokens[start] (its status word) to the next option; returns (elements, end)."""
    status = tokens[start]
    elements = []
    index = start + 1
    count = len(tokens)
    while index < count:
        if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
            end = index + 2
            while end < count and not (tokens[end] == "+" and tokens[end + 1] != "MASK"):
                end += 1
            elements.append((status,) + tuple(tokens[index + 1:end]))
            index = end
            continue
        if tokens[index] == "+":
            break
        segment = [status, tokens[index], tokens[index + 1]]
        index += 2
        last = None
        while index < count:
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                segment.append(tokens[index + 1] + "=" + tokens[index + 2])
                index += 3
            elif word == "(":
                end = tokens.index(")", index)
                point = tokens[index + 1:end]
                if last is not None:
                    point = [last[axis] if value == "*" and axis < 2 else value for axis, value in enumerate(point)]
                if "*" in point[:2] or len(point) not in (2, 3):
                    raise ValueError(f"cannot read point {' '.join(tokens[index:end + 1])}")
                last = point
                segment.append("(" + " ".join(point) + ")")
                index = end + 1
            elif word == "MASK":
                segment.append("MASK=" + tokens[index + 1])
                index += 2
            elif word == "DO":
                segment.append(" ".join(tokens[index:index + 7]))
                index += 7
            elif word in ("NEW", "+"):
                break
            else:
                segment.append("via " + word)
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    segment.append(tokens[index])
                    index += 1
        elements.append(tuple(segment))
        if index < count and tokens[index] == "NEW":
            index += 1
            continue
        break
    return elements, index


def read_special_net(tokens):
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    wiring = Counter()
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"special net {tokens[1]}: cannot read '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER"):
            elements, index = read_wiring(tokens, index + 1)
            wiring.update(elements)
        elif keyword == "SHIELD":
            shielded = tokens[index + 2]
            elements, index = read_wiring(tokens, index + 2)
            wiring.update(("SHIELD " + shielded,) + element for element in elements)
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return wiring


def read_def(path, banned, macros):
    layout = {"banned": Counter(), "banned_names": [], "components": 0, "macros": {}, "spares": {}, "pins": {},
              "special": {}, "vias": {}, "placed": {}}
    for section, tokens in statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        if tokens[0] != "-":
            raise ValueError(f"{path}: cannot read {section} statement {' '.join(tokens[:6])}")
        name = tokens[1]
        if section == "COMPONENTS":
            master = tokens[2]
            layout["components"] += 1
            if master in banned:
                layout["banned"][master] += 1
                if len(layout["banned_names"]) < SHOWN:
                    layout["banned_names"].append(f"{name} {master}")
            if master in macros:
                layout["macros"][name] = (master,) + placement(tokens)
            if name.startswith("spare_"):
                layout["spares"][name] = (master,) + placement(tokens)
            layout["placed"][name] = (master,) + placement(tokens)
        elif section == "PINS":
            layout["pins"][name] = read_pin(tokens[2:])
        elif section == "SPECIALNETS":
            if name in SUPPLIES:
                layout["special"][name] = read_special_net(tokens)
        elif section == "VIAS":
            layout["vias"][name] = tuple(tokens[2:])
    return layout


# COMPARISON
def show_pin(pin):
    attributes, ports = pin
    text = [" ".join(" ".join(option) for option in attributes)]
    for shapes, place in ports:
        text.append("; ".join(shapes) + " at " + " ".join(place))
    return " | ".join(text)


def compare_dicts(frozen, eco, show):
    details = []
    for name in sorted(frozen.keys() | eco.keys()):
        if name not in eco:
            details.append(f"{name}: missing in the ECO database")
        elif name not in frozen:
            details.append(f"{name}: not in the frozen database")
        elif frozen[name] != eco[name]:
            details.append(f"{name}: frozen {show(frozen[name])}; ECO {show(eco[name])}")
    return details


def compare_wiring(frozen, eco):
    details = []
    for element, number in (frozen - eco).items():
        details.append(f"only in the frozen database ({number}x): {' '.join(element)}")
    for element, number in (eco - frozen).items():
        details.append(f"only in the ECO database ({number}x): {' '.join(element)}")
    return details


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen routed database")
    parser.add_argument("--eco", help="DEF of the ECO database")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--plant", metavar="DIR", help="write bad copies of the frozen DEF there and stop")
    parser.add_argument("--metal-only", action="store_true",
                        help="the ECO database is a metal fix of --frozen: every component must stay")
    parser.add_argument("--used-spares", help="spare cells that the metal fix uses, one a line")
    args = parser.parse_args()
    if args.used_spares and not args.metal_only:
        parser.error("--used-spares needs --metal-only")

    for path in [args.frozen, args.banned] + ([args.eco] if args.eco else []) + args.lef + \
            ([args.used_spares] if args.used_spares else []):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            sys.exit(1)
    with open(args.banned) as listing:
        banned = {line.strip() for line in listing if line.strip()}
    macros = block_masters(args.lef)
    if args.plant:
        plant(args.frozen, banned, macros, args.plant)
        return
    if not args.eco:
        parser.error("--eco is needed")

    frozen = read_def(args.frozen, banned, macros)
    eco = read_def(args.eco, banned, macros)

    # Banned cells
    counts = ", ".join(f"{number} {master}" for master, number in eco["banned"].most_common())
    check(banned and eco["components"] and not eco["banned"],
          f"no banned cell remains ({sum(eco['banned'].values())} of {eco['components']} components"
          f" against {len(banned)} banned cells)", ([counts] if counts else []) + eco["banned_names"][:SHOWN - 1])

    # Macros
    check(frozen["macros"] and frozen["macros"] == eco["macros"],
          f"macro placement equals the frozen database ({len(frozen['macros'])} macros)",
          compare_dicts(frozen["macros"], eco["macros"], " ".join))

    # Spares
    check(frozen["spares"] and frozen["spares"] == eco["spares"],
          f"spare cells equal the frozen database, master and place ({len(frozen['spares'])} spares)",
          compare_dicts(frozen["spares"], eco["spares"], " ".join))

    # Pins
    check(frozen["pins"] and frozen["pins"] == eco["pins"],
          f"block pins equal the frozen database ({len(frozen['pins'])} pins)",
          compare_dicts(frozen["pins"], eco["pins"], show_pin))

    # Power grid
    used = set()
    for net in SUPPLIES:
        wiring = frozen["special"].get(net, Counter())
        eco_wiring = eco["special"].get(net, Counter())
        used |= {word[4:] for element in wiring + eco_wiring for word in element if word.startswith("via ")}
        check(wiring and wiring == eco_wiring,
              f"{net} special wiring equals the frozen database ({sum(wiring.values())} segments)",
              compare_wiring(wiring, eco_wiring))
    frozen_vias = {name: frozen["vias"].get(name) for name in used if name in frozen["vias"] or name in eco["vias"]}
    eco_vias = {name: eco["vias"].get(name) for name in frozen_vias}
    check(frozen_vias == eco_vias, f"vias of the special wiring defined as in the frozen database "
          f"({len(frozen_vias)} in the DEF, the rest from the LEF)",
          compare_dicts(frozen_vias, eco_vias, lambda via: " ".join(via or ("none",))))

    if args.metal_only:
        used = []
        if args.used_spares:
            with open(args.used_spares) as listing:
                used = [line.strip() for line in listing if line.strip()]
        check_metal_fix(frozen, eco, used)

    if failures:
        print(f"{len(failures)} failed")
    elif args.metal_only:
        print("the metal fix keeps every component of its start, its macros, pins and grid, with no banned cell")
    else:
        print("the ECO database keeps the frozen macros, pins and grid, with no banned cell")
    sys.exit(1 if failures else 0)


# METAL FIX
# Every component, fill and taps included, keeps its master, place and
# orientation; the used spares are named with theirs.
def check_metal_fix(start, fix, used):
    def show(component):
        return f"{component[0]} at {' '.join(component[1:])}"

    details = []
    for name in used:
        if name not in start["spares"] or name.endswith("_tie"):
            details.append(f"{name}: listed as used, but no spare gate or flop of the start")
        elif name not in fix["placed"]:
            print(f"note: used spare {name} missing in the fix")
        elif fix["placed"][name] == start["placed"][name]:
            print(f"note: used spare {name} {show(fix['placed'][name])}, as in the start")
        else:
            print(f"note: used spare {name} {show(fix['placed'][name])}, start {show(start['placed'][name])}")
    for name in sorted(start["placed"].keys() | fix["placed"].keys()):
        kind = " (used spare)" if name in used else ""
        if name not in fix["placed"]:
            details.append(f"{name}{kind}: missing in the fix")
        elif name not in start["placed"]:
            details.append(f"{name}: not in the start")
        elif start["placed"][name] != fix["placed"][name]:
            details.append(f"{name}{kind}: start {show(start['placed'][name])}; fix {show(fix['placed'][name])}")
    check(start["placed"] and not details,
          f"every component keeps its master, place and orientation ({len(start['placed'])} components, "
          f"of which {len(used)} listed as used spares" + (f"; {len(details)} differ)" if details else ")"), details)


# BAD COPIES
# Each copy of the frozen DEF gets one fault: a banned cell that the frozen
# DEF lacks, a macro moved by 1.08 um, a spare cell moved by one site, a pin
# shape 10 nm wider, a VSS wire moved by 36 nm. The list of the absent banned cells goes with them, so that
# the frozen DEF itself passes against it.
def plant(frozen, banned, macros, folder):
    present = {tokens[2] for section, tokens in statements(frozen, ("COMPONENTS",))}
    absent = sorted(banned - present)
    if not absent:
        sys.exit("every banned cell is in the frozen DEF, so none can be planted")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "banned_absent.txt"), "w") as listing:
        listing.write("".join(name + "\n" for name in absent))

    kinds = ("banned", "macro", "spare", "pin", "vss")
    copies = {kind: open(os.path.join(folder, kind + ".def"), "w") for kind in kinds}
    done = set()
    section = None
    pin_name = net_name = None
    with open(frozen) as text:
        for line in text:
            words = line.split()
            changed = {}
            if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if "banned" not in done and words[2] not in macros and not words[2].startswith(("FILLER", "DECAP", "TAPCELL")) \
                        and not words[1].startswith("spare_"):
                    changed["banned"] = line.replace(f" {words[2]} ", f" {absent[0]} ", 1)
                elif "spare" not in done and words[1].startswith("spare_") and "(" in words:
                    at = words.index("(")
                    changed["spare"] = line.replace(f"( {words[at + 1]} {words[at + 2]} )",
                                                    f"( {int(words[at + 1]) + 54} {words[at + 2]} )", 1)
                elif "macro" not in done and words[2] in macros and "(" in words:
                    at = words.index("(")
                    changed["macro"] = line.replace(f"( {words[at + 1]} {words[at + 2]} )",
                                                    f"( {int(words[at + 1]) + 1080} {words[at + 2]} )", 1)
            elif section == "PINS":
                if words[:1] == ["-"]:
                    pin_name = words[1] if "SPECIAL" not in words else None
                elif pin_name and "pin" not in done and words[:2] == ["+", "LAYER"]:
                    changed["pin"] = line.replace(f"( {words[4]} ", f"( {int(words[4]) - 10} ", 1)
            elif section == "SPECIALNETS":
                if words[:1] == ["-"]:
                    net_name = words[1]
                elif net_name == "VSS" and "vss" not in done and "(" in words and words[0] in ("+", "NEW"):
                    at = words.index("(")
                    changed["vss"] = line.replace(f"( {words[at + 1]} ", f"( {int(words[at + 1]) + 36} ", 1)
            for kind in kinds:
                if kind in changed and changed[kind] != line:
                    done.add(kind)
                    copies[kind].write(changed[kind])
                else:
                    copies[kind].write(line)
    for copy in copies.values():
        copy.close()
    if done != set(kinds):
        sys.exit(f"could not plant {', '.join(sorted(set(kinds) - done))}")
    print(f"planted {', '.join(kinds)} in copies under {folder}; absent banned cells: {len(absent)}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
