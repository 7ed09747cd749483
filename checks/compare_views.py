#!/usr/bin/env python3
"""Compares the block's Liberty views with views written without the SDC derates."""
import argparse
import re
import sys
from collections import Counter

from check_views import numbers, parse

ROUNDING = 0.011  # ps, one step of the written tables
SMALLEST = 10.0  # ps, ratios are taken of larger values only, as checks cross zero
DERATE_STEP = 0.01  # a ratio further than this from one is taken as a derate

LIBRARY_GROUPS = {"lu_table_template", "type", "cell"}
CELL_GROUPS = {"pin", "bus", "pg_pin"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
KINDS = {"delays": "delay arcs", "checks": "timing checks"}

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def refuse(path, what):
    raise SystemExit(f"FAIL {path}: {what}")


def values(path, where, arguments):
    try:
        result = numbers(arguments)
    except ValueError:
        refuse(path, f"{where} holds a value that is not a number")
    if not result:
        refuse(path, f"{where} is empty")
    return result


# ONE VIEW
def read_view(path):
    """Tables keyed by arc and table name, and the other pin attributes."""
    _, _, _, groups = parse(path)
    unknown = sorted({g[0] for g in groups} - LIBRARY_GROUPS)
    if unknown:
        refuse(path, f"library holds groups that are not compared: {', '.join(unknown)}")

    templates = {}
    for _, arguments, attributes, _ in (g for g in groups if g[0] == "lu_table_template"):
        templates[arguments[0]] = [values(path, f"template {arguments[0]}", attributes[key][0])
                                   for key in ("index_1", "index_2", "index_3") if key in attributes]

    cells = [g for g in groups if g[0] == "cell"]
    if len(cells) != 1:
        refuse(path, f"holds {len(cells)} cells, not one")
    cell_groups = cells[0][3]
    unknown = sorted({g[0] for g in cell_groups} - CELL_GROUPS)
    if unknown:
        refuse(path, f"cell holds groups that are not compared: {', '.join(unknown)}")
    members = [g for g in cell_groups if g[0] == "pin"]
    for bus in (g for g in cell_groups if g[0] == "bus"):
        if any(g[0] != "pin" for g in bus[3]):
            refuse(path, f"bus {bus[1][0]} holds a group other than pin")
        members += bus[3]

    tables, attributes_by_pin = {}, {}
    for _, pin_arguments, pin_attributes, pin_groups in members:
        pin = pin_arguments[0]
        for key, value in pin_attributes.items():
            attributes_by_pin[(pin, key)] = value
        for timing_name, _, timing, timing_tables in pin_groups:
            if timing_name != "timing":
                refuse(path, f"pin {pin} holds the group {timing_name}, which is not compared")
            related = timing.get("related_pin", ['""'])[0].strip('"')
            kind = timing.get("timing_type", ["combinational"])[0]
            sense = timing.get("timing_sense", [""])[0]

            # The early arcs carry an sdf_cond.
            edge = "early" if "sdf_cond" in timing else "late"
            arc = (pin, related, kind, sense, edge)
            for table, table_arguments, table_attributes, _ in timing_tables:
                where = f"{'/'.join(arc)} {table}"
                if table not in TABLES:
                    refuse(path, f"{where} is not a known table")
                if (arc, table) in tables:
                    refuse(path, f"{where} appears twice")
                if "values" not in table_attributes:
                    refuse(path, f"{where} has no values")
                template = table_arguments[0] if table_arguments else "scalar"
                if template != "scalar" and template not in templates:
                    refuse(path, f"{where} names the missing template {template}")
                index = [values(path, where, table_attributes[key][0])
                         for key in ("index_1", "index_2", "index_3") if key in table_attributes]
                tables[(arc, table)] = (index or templates.get(template, []),
                                        values(path, where, table_attributes["values"][0]))
    if not tables:
        refuse(path, "holds no timing table")
    return tables, attributes_by_pin


def words(value):
    """An attribute's tokens, numbers as numbers."""
    result = []
    for text in value:
        for word in re.split(r"[\s,]+", (text if isinstance(text, str) else " ".join(text)).strip('"')):
            try:
                result.append(float(word))
            except ValueError:
                result.append(word)
    return result


# ONE CORNER
def compare(corner, shipped_path, bare_path, expected):
    shipped, shipped_attributes = read_view(shipped_path)
    bare, bare_attributes = read_view(bare_path)

    check(set(shipped) == set(bare),
          f"{corner}: the same {len(shipped)} tables in both views ({len(set(shipped) ^ set(bare))} in one only)")
    check(set(shipped_attributes) == set(bare_attributes),
          f"{corner}: the same {len(shipped_attributes)} pin attributes in both views")

    figures = {kind: {"arcs": set(), "changed arcs": set(), "compared": 0, "changed": 0, "ratios": Counter(),
                      "largest": None, "smallest": None, "rise": None, "fall": None} for kind in KINDS}
    moved = []
    for key in sorted(set(shipped) & set(bare)):
        arc, table = key
        shipped_index, shipped_values = shipped[key]
        bare_index, bare_values = bare[key]
        if shipped_index != bare_index or len(shipped_values) != len(bare_values):
            moved.append(f"{'/'.join(arc)} {table}")
            continue
        kind = figures["checks" if table.endswith("_constraint") else "delays"]
        kind["arcs"].add(arc)
        for ship, base in zip(shipped_values, bare_values):
            kind["compared"] += 1
            extend(kind, "fall", "rise", ship - base)
            if base >= SMALLEST:
                extend(kind, "smallest", "largest", ship / base)
            if abs(ship - base) <= ROUNDING:
                continue
            kind["changed"] += 1
            kind["changed arcs"].add(arc)
            if base >= SMALLEST:
                kind["ratios"][round(ship / base, 2)] += 1
    check(not moved, f"{corner}: every table has the same index points in both views ({len(moved)} not"
          + (f", first {moved[0]})" if moved else ")"))

    attribute_changes = sorted(key for key in set(shipped_attributes) & set(bare_attributes)
                               if not same_words(words(shipped_attributes[key]), words(bare_attributes[key])))
    print(f"note: {corner}: {len(attribute_changes)} of {len(shipped_attributes)} pin attributes differ"
          + (f", first {attribute_changes[0][0]} {attribute_changes[0][1]}" if attribute_changes else ""))

    for name, kind in figures.items():
        print(f"note: {corner} {KINDS[name]}: {len(kind['arcs'])} arcs and {kind['compared']} values compared, "
              f"{len(kind['changed arcs'])} arcs and {kind['changed']} values differ, "
              f"largest ratio {figure(kind['largest'], '.4f')}, smallest {figure(kind['smallest'], '.4f')}, "
              f"shift {figure(kind['fall'], '+.2f')} to {figure(kind['rise'], '+.2f')} ps")
        if kind["ratios"]:
            common = ", ".join(f"{ratio:.2f} ({count})" for ratio, count in kind["ratios"].most_common(5))
            print(f"note: {corner} {KINDS[name]}: most common ratios: {common}")
        check(kind["compared"] > 0, f"{corner}: {KINDS[name]} compared")

        spread = max(kind["largest"] - 1.0, 1.0 - kind["smallest"]) if kind["largest"] else 0.0
        if kind["changed"] == 0:
            outcome, said = "none", "carry no derate"
        elif spread >= DERATE_STEP:
            outcome, said = "derated", "carry the derates"
        else:
            outcome, said = "unexplained", "differ by less than any derate"
        check(outcome == expected[name], f"{corner}: the {KINDS[name]} {said} (expected: {expected[name]})")


def extend(kind, low, high, value):
    kind[low] = value if kind[low] is None else min(kind[low], value)
    kind[high] = value if kind[high] is None else max(kind[high], value)


def figure(value, form):
    return "none" if value is None else format(value, form)


def same_words(first, second):
    if len(first) != len(second):
        return False
    for a, b in zip(first, second):
        if isinstance(a, float) and isinstance(b, float):
            if abs(a - b) > ROUNDING:
                return False
        elif a != b:
            return False
    return True


# CONSTRAINTS
def derate_lines(path):
    with open(path) as sdc:
        return sum(1 for line in sdc if line.lstrip().startswith("set_timing_derate"))


# SPOILED COPY
def scale(source, target, factor):
    """Every table value of a view multiplied by one factor."""
    with open(source) as lib:
        text = lib.read()

    def scaled(match):
        return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}",
                      match.group(0))

    text, count = re.subn(r"\bvalues\s*\([^)]*\)", scaled, text)
    if count == 0:
        raise SystemExit(f"FAIL {source}: no table to scale")
    with open(target, "w") as lib:
        lib.write(text)
    print(f"note: {count} tables of {source} scaled by {factor} into {target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delays", choices=("none", "derated"),
                        help="what the shipped delay arcs carry: none of the derates, or the derates")
    parser.add_argument("--checks", choices=("none", "derated"),
                        help="what the shipped setup, hold, pulse width and period checks carry")
    parser.add_argument("--sdc", help="constraints of the shipped views")
    parser.add_argument("--bare-sdc", help="the same without their set_timing_derate lines")
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "SHIPPED", "BARE"),
                        help="a corner, its shipped view and the view written from the bare constraints")
    parser.add_argument("--scale", nargs=3, metavar=("FACTOR", "SOURCE", "TARGET"),
                        help="write a copy of a view with every table value scaled, and stop")
    args = parser.parse_args()
    if args.scale:
        return scale(args.scale[1], args.scale[2], float(args.scale[0]))
    if not (args.delays and args.checks and args.sdc and args.bare_sdc and args.corner):
        parser.error("--delays, --checks, --sdc, --bare-sdc and at least one --corner are needed")

    shipped_lines, bare_lines = derate_lines(args.sdc), derate_lines(args.bare_sdc)
    print(f"note: {shipped_lines} set_timing_derate lines in {args.sdc}, {bare_lines} in {args.bare_sdc}")
    check(shipped_lines > 0, "the shipped views' constraints hold derates")
    check(bare_lines == 0, "the second views' constraints hold none")
    for corner, shipped, bare in args.corner:
        compare(corner, shipped, bare, {"delays": args.delays, "checks": args.checks})

    print(f"{len(failures)} failed" if failures else "derate check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
