#!/usr/bin/env python3
"""Tables of a metal fix for its run record: the spares that it uses, with the
distance to the cells that each joins, and the wire of every touched net
before and after."""
import argparse
import math
import re

OUTPUTS = {"Y", "QN", "H", "L"}


def components(text):
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def nets(text):
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    found = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        found[name] = (pins, routing)
    return found


def wire_length(routing, units):
    total, layers = 0, set()
    for part in routing.split(" NEW "):
        words = part.split()
        if not words:
            continue
        layers.add(words[0])
        points = [tuple(values.split()[:2]) for values in re.findall(r"\(([^)]*)\)", part)]
        last = None
        for x, y in points:
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            if "RECT" in part or not x.lstrip("-").isdigit():
                break
            if last:
                total += abs(int(x) - int(last[0])) + abs(int(y) - int(last[1]))
            last = (x, y)
    return total / units, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--fix", required=True, help="DEF of the fix")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    args = parser.parse_args()

    start_text, fix_text = open(args.start).read(), open(args.fix).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", fix_text).group(1))
    places = components(fix_text)
    start_nets, fix_nets = nets(start_text), nets(fix_text)
    used = open(args.used).read().split()

    print("spare,master,cluster,joins,farthest_um")
    for spare in used:
        master, x, y = places[spare]
        joined = set()
        for name, (pins, _) in fix_nets.items():
            own = [pin for inst, pin in pins if inst == spare]
            if not own:
                continue
            if "Y" in own:
                joined |= {inst for inst, pin in pins if inst != spare and inst != "PIN"}
            else:
                joined |= {inst for inst, pin in pins if pin in OUTPUTS and inst != spare}
        logic = {cell for cell in joined if not cell.startswith("spare_")} or joined
        distances = sorted((math.hypot(places[cell][1] - x, places[cell][2] - y) / units, cell)
                           for cell in logic if cell in places)
        cluster = re.match(r"spare_(\d+)_", spare).group(1)
        far = distances[-1][0] if distances else float("nan")
        print(f"{spare},{master},{cluster},{' '.join(cell for _, cell in distances)},{far:.1f}")

    print()
    print("net,pins_before,pins_after,wire_before_um,wire_after_um,layers_after")
    added = 0.0
    for name in open(args.touched).read().split():
        before_pins, before_routing = start_nets.get(name, ([], ""))
        after_pins, after_routing = fix_nets[name]
        before, _ = wire_length(before_routing, units)
        after, layers = wire_length(after_routing, units)
        added += after - before
        print(f"{name},{len(before_pins)},{len(after_pins)},{before:.1f},{after:.1f},{' '.join(sorted(layers))}")
    print(f"wire added,,,,{added:.1f},")


if __name__ == "__main__":
    main()
