#!/usr/bin/env python3
"""Holds every untouched net while the router takes the touched ones.

scratch: copies the patched DEF, turning every net that the fix does not touch
into a special net whose wires and vias become fixed shapes, so that the router
sees them as obstacles and cannot move them.
splice: takes the routing of the touched nets from the scratch result into the
patched DEF, whose other nets keep their wiring as it was.
"""
import argparse
import re
import sys


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def statements(body):
    """Net statements of a NETS or SPECIALNETS body, each with its name."""
    for statement in body.split(";"):
        stripped = statement.strip()
        if stripped.startswith("- "):
            yield stripped.split()[1], stripped


def layer_widths(lef_path):
    widths, layer = {}, None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"]:
                layer = None
    return widths


def shapes(routing, widths, units):
    """Special-net shapes for the regular wiring of one net."""
    out, vias = [], []
    for part in routing.split(" NEW "):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        if tokens and tokens[0] in ("TAPER", "VIRTUAL"):
            if tokens[0] == "VIRTUAL":
                raise SystemExit(f"virtual wiring is not handled: {part[:80]}")
            tokens.pop(0)
        if tokens[:1] == ["TAPERRULE"] or tokens[:1] == ["STYLE"] or "MASK" in tokens:
            raise SystemExit(f"wiring option not handled: {part[:80]}")
        half = round(widths[layer] * units / 2)
        points, last = [], None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                last = (x, y)
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y, _ = points[-1]
                out.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 7
            else:
                x, y, _ = points[-1]
                vias.append(f"{layer} 0 ( {x} {y} ) {token}")
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                out.append(f"+ RECT {layer} ( {low} {y1 - half} ) ( {high} {y1 + half} )")
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                out.append(f"+ RECT {layer} ( {x1 - half} {low} ) ( {x1 + half} {high} )")
            else:
                raise SystemExit(f"diagonal wire: {part[:80]}")
    if vias:
        out.append("+ ROUTED " + "\n    NEW ".join(vias))
    return out


def scratch(args):
    text = open(args.patched).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef)
    touched = set(open(args.touched).read().split())
    nets_start, nets_end = sections(text, "NETS")
    special_start, special_end = sections(text, "SPECIALNETS")
    kept, held = [], []
    for name, statement in statements(text[nets_start:nets_end].split("\n", 2)[2]):
        if name in touched:
            kept.append(statement)
            continue
        at = statement.find("+ ROUTED")
        head = statement if at < 0 else statement[:at]
        head = re.sub(r"\+ (NONDEFAULTRULE|SOURCE|USE|WEIGHT) \S+", "", head)
        wiring = [] if at < 0 else shapes(" ".join(statement[at + len("+ ROUTED"):].split()), widths, units)
        held.append(" ".join(head.split()) + "\n  " + "\n  ".join(wiring))
    missing = touched - {name for name, _ in statements(";\n".join(kept) + ";")}
    if missing:
        raise SystemExit(f"touched nets not in the DEF: {sorted(missing)[:5]}")
    special_body = text[special_start:special_end].split("\n", 2)[2]
    special_count = int(text[special_start:special_end].split()[1])
    out = (text[:special_start]
           + f"\nSPECIALNETS {special_count + len(held)} ;\n" + special_body.rstrip() + "\n"
           + "".join(f"{statement} ;\n" for statement in held)
           + text[special_end:nets_start]
           + f"\nNETS {len(kept)} ;\n" + "".join(f"{statement} ;\n" for statement in kept)
           + text[nets_end:])
    open(args.out, "w").write(out)
    print(f"held {len(held)} nets as special wiring, {len(kept)} nets to route")


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split())
    start, end = sections(routed, "NETS")
    wiring = {name: statement for name, statement in statements(routed[start:end].split("\n", 2)[2])
              if name in touched}
    unrouted = sorted(name for name in touched if "+ ROUTED" not in wiring.get(name, ""))
    if unrouted:
        raise SystemExit(f"{len(unrouted)} touched nets have no wires: {unrouted[:5]}")
    start, end = sections(text, "NETS")
    header, body = text[start:end].split("\n", 2)[1:]
    out, replaced = [], 0
    for name, statement in statements(body):
        if name in touched:
            if name not in wiring:
                raise SystemExit(f"net {name} is not in the routed scratch DEF")
            ours = statement.split("+ ROUTED")[0]
            theirs = wiring[name]
            if "+ ROUTED" in theirs:
                ours = ours.rstrip() + "\n  + ROUTED" + theirs.split("+ ROUTED", 1)[1]
            statement = ours
            replaced += 1
        out.append(statement)
    if replaced != len(touched):
        raise SystemExit(f"{replaced} of {len(touched)} touched nets found in the patched DEF")
    open(args.out, "w").write(text[:start] + "\n" + header + "\n" + "".join(f"{s} ;\n" for s in out) + text[end:])
    print(f"spliced the routing of {replaced} nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("scratch", "splice"))
    parser.add_argument("--patched", required=True, help="DEF after the edits, touched nets unrouted")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--tech-lef", help="technology LEF (scratch)")
    parser.add_argument("--routed", help="routed scratch DEF (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "scratch":
        scratch(args)
    else:
        splice(args)
    sys.exit(0)


if __name__ == "__main__":
    main()
