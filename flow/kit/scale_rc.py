#!/usr/bin/env python3
import argparse
import os
import sys

RELEASE = {"M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.10, "M6": 1.06, "M7": 1.06}

# The layer-free wire estimates (set_wire_rc -signal and -clock) are fits over
# every layer. They take the larger factor, because signals and the clock tree
# route mostly on M2 to M5 and an estimate that is low hides lost slack.
WIRE_FACTOR = 1.10

TOLERANCE = 1e-6


# TECHNOLOGY LEF
def routing_layers(lef_path):
    """Routing layers bottom up, each with its default width; OpenRCX numbers them from 1."""
    layers = []
    name = kind = width = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, kind, width = words[1], None, None
            elif name and words[0] == "TYPE":
                kind = words[1]
            elif name and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and width is None:
                width = float(words[1])
            elif name and words[:2] == ["END", name]:
                if kind == "ROUTING":
                    layers.append((name, width))
                name = None
    return layers


# EXTRACTION RULES
# A section "Metal N KIND" holds tables for a wire on routing layer N: OVER,
# UNDER and OVERUNDER against the planes below and above, DIAGUNDER against
# wires diagonally above, RESOVER for resistance alone. A table row of the
# capacitance sections reads: spacing, coupling to the neighbours on layer N,
# capacitance to the other layers, resistance. Both capacitances belong to the
# wire on layer N, so they take layer N's factor whichever layer they reach.
# A RESOVER row holds two spacings, a zero and the resistance, and never moves.
def rows(lines):
    """Yields (line, layer number, section kind, in a table row) for each line of a rules file."""
    layer = kind = None
    in_table = False
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"]:
            layer = int(words[1])
            kind = words[2] if len(words) > 2 else None
            yield line, layer, kind, False
        elif words[:2] == ["DIST", "count"]:
            in_table = True
            yield line, layer, kind, False
        elif words[:2] == ["END", "DIST"]:
            in_table = False
            yield line, layer, kind, False
        else:
            yield line, layer, kind, in_table and bool(words)


def scale_rules(kit_lines, names, factors):
    out = []
    for line, layer, kind, is_row in rows(kit_lines):
        factor = factors.get(names.get(layer), 1.0)
        if is_row and kind != "RESOVER" and factor != 1.0:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"table row of {len(words)} columns in Metal {layer} {kind}: {line.strip()}")
            for column in (1, 2):
                value = float(words[column])
                if value != 0.0:
                    words[column] = f"{value * factor:.9g}"
            line = " ".join(words) + "\n"
        out.append(line)
    return out


# PLACEMENT RC ESTIMATES
def rc_commands(lines):
    """Yields (line, command, target, options) for each line of setRC.tcl."""
    for line in lines:
        words = line.split()
        if words[:1] in (["set_layer_rc"], ["set_wire_rc"]):
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc":
                target = ("layer", options.get("-layer")) if "-layer" in options else ("via", options.get("-via"))
            else:
                target = ("wire", "signal" if "-signal" in words else "clock" if "-clock" in words else None)
                options = dict(zip(words[2::2], words[3::2]))
            yield line, words[0], target, options
        else:
            yield line, None, None, None


def estimate_factor(target, factors):
    if target[0] == "layer":
        return factors.get(target[1], 1.0)
    if target[0] == "wire":
        return factors.get("wire", WIRE_FACTOR)
    return 1.0


def scale_set_rc(kit_lines, factors):
    out = []
    for line, command, target, options in rc_commands(kit_lines):
        if command and "-capacitance" in options and estimate_factor(target, factors) != 1.0:
            old = options["-capacitance"]
            new = f"{float(old) * estimate_factor(target, factors):.8E}"
            line = line.replace(f"-capacitance {old}", f"-capacitance {new}")
        out.append(line)
    return out


# COMPARISON
failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def numbers(words):
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            values.append(word)
    return values


counts = {}


def record(ratios, name, kit, new):
    if kit == 0.0:
        ratios.setdefault(name, set()).add("zero" if new == 0.0 else "from zero")
    else:
        ratios.setdefault(name, set()).add(round(new / kit, 6))
        counts[name] = counts.get(name, 0) + 1


def judge_ratios(ratios, what):
    for name in sorted(ratios, key=lambda n: (len(n), n)):
        seen = ratios[name] - {"zero"}
        expected = RELEASE.get(name, 1.0)
        factors = sorted(r for r in seen if r != "from zero")
        if not seen and name not in RELEASE:
            check(True, f"{what} of {name} unchanged, all zero")
        elif "from zero" in seen:
            check(False, f"{what} of {name} moved from zero")
        elif len(factors) != 1 or abs(factors[0] - expected) > TOLERANCE * expected:
            shown = ", ".join(f"{r:g}" for r in factors) or "nothing"
            check(False, f"{what} of {name} scaled by {shown}, expected {expected:g}")
        else:
            tally = f" on {counts[name]} table values" if counts.get(name, 0) > 1 else ""
            check(True, f"{what} of {name} scaled by {factors[0]:g}{tally}")
    for name in RELEASE:
        if not ratios.get(name, set()) - {"zero"}:
            check(False, f"{what} of {name} has no value to scale")


def compare_rules(kit_lines, new_lines, names):
    ratios = {}
    counts.clear()
    if len(kit_lines) != len(new_lines):
        check(False, f"rules have {len(new_lines)} lines, the kit's {len(kit_lines)}")
        return
    other = []
    for number, ((line, layer, kind, is_row), new) in enumerate(zip(rows(kit_lines), new_lines), 1):
        kit_words, new_words = numbers(line.split()), numbers(new.split())
        if len(kit_words) != len(new_words):
            other.append(number)
            continue
        for column, (kit, value) in enumerate(zip(kit_words, new_words)):
            if is_row and kind != "RESOVER" and column in (1, 2):
                record(ratios, names.get(layer, f"Metal {layer}"), kit, value)
            elif kit != value:
                other.append(number)
                if is_row and column == 3:
                    check(False, f"resistance of {names.get(layer)} changed at line {number}")
                break
    check(not other, "rules unchanged outside the capacitance columns"
          + (f" (first differences at lines {', '.join(map(str, other[:5]))})" if other else ""))
    judge_ratios(ratios, "rules capacitance")


def compare_set_rc(kit_lines, new_lines):
    ratios = {}
    counts.clear()
    other = []
    if len(kit_lines) != len(new_lines):
        check(False, f"set_rc.tcl has {len(new_lines)} lines, the kit's {len(kit_lines)}")
        return
    for number, (kit, new) in enumerate(zip(rc_commands(kit_lines), rc_commands(new_lines)), 1):
        line, command, target, options = kit
        new_line, new_command, new_target, new_options = new
        if command is None or command != new_command or target != new_target:
            if line != new_line:
                other.append(number)
            continue
        for key in options.keys() | new_options.keys():
            if key == "-capacitance" and key in options and key in new_options:
                name = target[1] if target[0] == "layer" else f"{target[1]} wire"
                record(ratios, name, float(options[key]), float(new_options[key]))
            elif options.get(key) != new_options.get(key):
                other.append(number)
    check(not other, "set_rc.tcl unchanged but for -capacitance"
          + (f" (first differences at lines {', '.join(map(str, other[:5]))})" if other else ""))
    for wire in ("signal wire", "clock wire"):
        seen = sorted(ratios.pop(wire, set()), key=str)
        shown = ", ".join(f"{r:g}" if r != "from zero" else r for r in seen) or "nothing"
        if seen == [round(WIRE_FACTOR, 6)]:
            check(True, f"set_rc.tcl capacitance of the {wire} scaled by {shown}")
        else:
            check(False, f"set_rc.tcl capacitance of the {wire} scaled by {shown}, expected {WIRE_FACTOR:g}")
    judge_ratios(ratios, "set_rc.tcl capacitance")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the kit's OpenRCX rules")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="folder for rcx_patterns.rules and set_rc.tcl")
    parser.add_argument("--factor", action="append", default=[], metavar="LAYER=FACTOR",
                        help="write with another factor (bad copies for the comparison)")
    args = parser.parse_args()

    layers = routing_layers(args.lef)
    names = {number: name for number, (name, width) in enumerate(layers, 1)}
    widths = {number: width for number, (name, width) in enumerate(layers, 1)}
    with open(args.rules) as text:
        kit_rules = text.readlines()
    with open(args.set_rc) as text:
        kit_set_rc = text.readlines()

    # Layer numbers
    count = next((int(line.split()[1]) for line in kit_rules if line.startswith("LayerCount")), None)
    check(count == len(layers), f"rules count {count} layers, the LEF routes on {len(layers)}")
    wrong = set()
    for line, layer, kind, is_row in rows(kit_rules):
        words = line.split()
        if words[:2] == ["DIST", "count"] and int(words[2]) > 0 and abs(float(words[4]) - widths.get(layer, -1)) > 1e-9:
            wrong.add(names.get(layer, layer))
    check(not wrong, "rules tables have the LEF's width of their layer"
          + (f" (not on {', '.join(sorted(wrong))})" if wrong else ""))

    # Write
    factors = dict(RELEASE)
    for item in args.factor:
        name, value = item.split("=")
        factors[name] = float(value)
    os.makedirs(args.out, exist_ok=True)
    rules_path = os.path.join(args.out, "rcx_patterns.rules")
    set_rc_path = os.path.join(args.out, "set_rc.tcl")
    with open(rules_path, "w") as text:
        text.writelines(scale_rules(kit_rules, names, factors))
    with open(set_rc_path, "w") as text:
        text.writelines(scale_set_rc(kit_set_rc, factors))
    print(f"wrote {rules_path} and {set_rc_path}")

    # Compare with the kit
    with open(rules_path) as text:
        compare_rules(kit_rules, text.readlines(), names)
    with open(set_rc_path) as text:
        compare_set_rc(kit_set_rc, text.readlines())
    print(f"{len(failures)} failed" if failures else "the RC update moves exactly the release's layers by its factors")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
