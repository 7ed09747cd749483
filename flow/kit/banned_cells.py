#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
FF = re.compile(r"^\s*ff\s*\(")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


# LIBERTY
def read_cells(path):
    """Cell name to (input pins, {output pin: function}, has an ff group)."""
    cells = {}
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    in_comment = False
    with opener(path, "rt") as liberty:
        for line in liberty:
            if in_comment or "/*" in line:
                kept = []
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            rest, in_comment = rest[end + 2:], False
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            kept.append(rest)
                            rest = ""
                        else:
                            kept.append(rest[:start])
                            rest, in_comment = rest[start + 2:], True
                line = "".join(kept)
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = [[], {}, False]
                cell_depth = depth
            elif cell is not None:
                match = PIN.match(line)
                if match:
                    pin, pin_depth = match.group(1), depth
                    direction = None
                elif FF.match(line) and depth == cell_depth + 1:
                    cells[cell][2] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = DIRECTION.match(line)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cells[cell][0].append(pin)
                    match = FUNCTION.match(line)
                    if match and direction == "output":
                        cells[cell][1][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0 or in_comment:
        sys.exit(f"{path}: unbalanced groups or comment at the end of the file")
    return {name: (tuple(inputs), outputs, ff) for name, (inputs, outputs, ff) in cells.items()}


# BOOLEAN FUNCTIONS
# Liberty precedence, highest first: ' and !, then ^, then & * and juxtaposition, then | and +.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()^&*|+])")


def truth_table(text, inputs):
    """The function as a bit mask over the 2^n rows of the inputs, or None if it reads other names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    variables = {}
    for index, name in enumerate(inputs):
        variables[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = full ^ primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in variables:
            value = variables[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value ^= full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value |= conjunction()
        return value

    try:
        value = disjunction()
    except KeyError:
        return None
    if cursor[0] != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return value


def is_adder(inputs, outputs):
    if len(inputs) not in (2, 3) or len(outputs) != 2:
        return False
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    parity = sum(1 << row for row in range(rows) if bin(row).count("1") % 2)
    carry = sum(1 << row for row in range(rows) if bin(row).count("1") >= 2)
    tables = [truth_table(function, inputs) for function in outputs.values()]
    if None in tables:
        return False
    sums = {parity, full ^ parity}
    carries = {carry, full ^ carry}
    first, second = tables
    return (first in sums and second in carries) or (first in carries and second in sums)


# KIT LIBRARIES
def library_files(lib_dir, vt, corner):
    files = []
    for family in FAMILIES:
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*")))
        if not found:
            sys.exit(f"no {family} {vt} {corner} library in {lib_dir}")
        files.extend(found)
    return files


def banned_in(lib_dir, corner):
    banned = {}
    for vt, suffix in VTS.items():
        cells = {}
        for path in library_files(lib_dir, vt, corner):
            cells.update(read_cells(path))
        if not cells:
            sys.exit(f"no cells read for {vt} at {corner}")
        for name, (inputs, outputs, ff) in cells.items():
            if not name.endswith("_" + suffix):
                sys.exit(f"{name} in the {vt} library does not end in _{suffix}")
            if is_adder(inputs, outputs):
                banned[name] = "adder"
            elif vt == "SLVT" and ff:
                banned[name] = "SLVT flip-flop"
    return banned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = args.corners.split(",")
    lists = {corner: banned_in(args.lib_dir, corner) for corner in corners}
    banned = lists[corners[0]]
    for corner in corners[1:]:
        if lists[corner] != banned:
            difference = sorted(set(lists[corner]) ^ set(banned))
            sys.exit(f"the {corner} libraries ban other cells than {corners[0]}: {' '.join(difference)}")

    adders = sorted(name for name, kind in banned.items() if kind == "adder")
    flops = sorted(name for name, kind in banned.items() if kind != "adder")
    if not adders or not flops:
        sys.exit(f"found {len(adders)} adders and {len(flops)} SLVT flip-flops: the libraries were not read right")
    for name in adders + flops:
        print(f"{name:32s} {banned[name]}")
    print(f"banned cells: {len(banned)} ({len(adders)} adders, {len(flops)} SLVT flip-flops), "
          f"the same at {', '.join(corners)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as listing:
        listing.write("".join(name + "\n" for name in adders + flops))


if __name__ == "__main__":
    main()
