#!/usr/bin/env python3
"""Holds three Liberty views of the block to a slow, typical and fast set."""
import argparse
import re
import sys

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!\']*|-?\d+\.?\d*(?:[eE][-+]?\d+)?|[(){}:;,]')


def tokens(path):
    with open(path) as lib:
        text = lib.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise SystemExit(f"FAIL {path}: cannot read {skipped.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)


def parse(path):
    """Groups as (name, arguments, attributes, subgroups); values as token lists."""
    stream = list(tokens(path))
    index = 0

    def group():
        nonlocal index
        attributes, subgroups = {}, []
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                end = stream.index(";", index)
                attributes[name] = stream[index + 1:end]
                index = end + 1
            elif stream[index] == "(":
                end = stream.index(")", index)
                arguments = [t.strip('"') for t in stream[index + 1:end] if t != ","]
                index = end + 1
                if stream[index] == "{":
                    index += 1
                    inner_attributes, inner_groups = group()
                    if index >= len(stream):
                        raise SystemExit(f"FAIL {path}: group {name}({', '.join(arguments)}) is not closed")
                    index += 1
                    subgroups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if stream[index] == ";":
                        index += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise SystemExit(f"FAIL {path}: unexpected {stream[index]!r} after {name!r}")
        return attributes, subgroups

    # A file cut short ends inside a statement.
    try:
        attributes, groups = group()
    except (IndexError, ValueError):
        raise SystemExit(f"FAIL {path}: ends inside a statement")
    if index != len(stream):
        raise SystemExit(f"FAIL {path}: unmatched '}}' at token {index} of {len(stream)}")
    if len(groups) != 1 or groups[0][0] != "library":
        raise SystemExit(f"FAIL {path} holds no single library group")
    return groups[0]


def numbers(arguments):
    return [float(value) for text in arguments for value in text.split(",") if value.strip()]


def read_view(path):
    name, arguments, attributes, groups = parse(path)
    cells = [g for g in groups if g[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"FAIL {path} holds {len(cells)} cells, not one")
    cell = cells[0]
    point = tuple(float(attributes[key][0]) for key in ("nom_process", "nom_voltage", "nom_temperature"))
    pins, arcs = {}, {}
    members = [g for g in cell[3] if g[0] == "pin"]
    members += [g for bus in cell[3] if bus[0] == "bus" for g in bus[3] if g[0] == "pin"]
    for pin_name, pin_arguments, pin_attributes, pin_groups in members:
        pin = pin_arguments[0]
        pins[pin] = pin_attributes["direction"][0]
        for timing_name, _, timing, tables in pin_groups:
            kind = timing.get("timing_type", [""])[0]
            # The early arcs carry an sdf_cond; the late ones are compared.
            if timing_name != "timing" or kind not in ("rising_edge", "falling_edge") or "sdf_cond" in timing:
                continue
            delays = [value for table, _, table_attributes, _ in tables if table in ("cell_rise", "cell_fall")
                      for value in numbers(table_attributes["values"][0])]
            if delays:
                arcs[(pin, timing["related_pin"][0].strip('"'), kind)] = max(delays)
    return {"library": arguments[0], "cell": cell[1][0], "point": point, "pins": pins, "arcs": arcs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--pin", default="act_out_tvalid", help="output whose clock-to-output is printed")
    args = parser.parse_args()

    views = {corner: read_view(path) for corner, path in
             (("slow", args.slow), ("typical", args.typical), ("fast", args.fast))}
    slow, typical, fast = views["slow"], views["typical"], views["fast"]
    for corner, view in views.items():
        process, voltage, temperature = view["point"]
        print(f"note: {corner} view {view['library']}: {voltage} V, {temperature} C, {len(view['arcs'])} clock-to-output arcs")

    check(len({view["library"] for view in views.values()}) == 3, "three libraries of distinct names")
    check(len({view["point"] for view in views.values()}) == 3, "three distinct operating points")
    check(slow["point"][1] < typical["point"][1] < fast["point"][1], "supply voltage rises from slow to fast")
    check(len({view["cell"] for view in views.values()}) == 1, f"one cell name ({slow['cell']})")
    check(slow["pins"] == typical["pins"] == fast["pins"], f"the same {len(slow['pins'])} pins in every view")
    check(len(slow["arcs"]) > 0 and set(slow["arcs"]) == set(typical["arcs"]) == set(fast["arcs"]),
          f"the same {len(slow['arcs'])} clock-to-output arcs in every view")

    shared = set(slow["arcs"]) & set(typical["arcs"]) & set(fast["arcs"])
    unordered = sorted(arc for arc in shared
                       if not slow["arcs"][arc] > typical["arcs"][arc] > fast["arcs"][arc])
    named = sorted(arc for arc in shared if arc[0] == args.pin)
    for arc in named:
        print(f"note: {arc[0]} from {arc[1]} ({arc[2]}): slow {slow['arcs'][arc]:.1f}, "
              f"typical {typical['arcs'][arc]:.1f}, fast {fast['arcs'][arc]:.1f} ps")
    check(bool(named), f"{args.pin} has a clock-to-output arc")
    check(bool(shared) and not unordered,
          f"clock-to-output ordered slow > typical > fast on every arc ({len(unordered)} of {len(shared)} not"
          + (f", first {unordered[0][0]} from {unordered[0][1]})" if unordered else ")"))

    print(f"{len(failures)} failed" if failures else "view check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
