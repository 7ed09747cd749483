#!/usr/bin/env python3
"""Holds a layout on the updated kit to its cell rules: no banned cell, and SLVT at most a share of the cells."""
import argparse
import os
import re
import sys
from collections import Counter

from check_eco import check, failures, statements
from check_layout import LEF_DIR, read_lefs, slvt_count

SHOWN = 5


def components(path):
    """{name: master} of a DEF's components."""
    return {tokens[1]: tokens[2] for section, tokens in statements(path, ("COMPONENTS",))}


def check_layout_cells(path, banned, limit, classes):
    masters = components(path)
    found = Counter(master for master in masters.values() if master in banned)
    names = [f"{name} {master}" for name, master in masters.items() if master in banned][:SHOWN - 1]
    counts = ", ".join(f"{number} {master}" for master, number in found.most_common())
    check(banned and masters and not found,
          f"{path}: no banned cell ({sum(found.values())} of {len(masters)} components against {len(banned)} "
          f"banned cells)", ([counts] if counts else []) + names)
    slvt, logic = slvt_count(masters.values(), classes)
    check(logic and 100 * slvt <= limit * logic,
          f"{path}: SLVT {100 * slvt / max(1, logic):.2f}% of {logic} cells, {slvt} SLVT (at most {limit:g}%)")


# BAD COPIES
# One copy takes an SLVT scan flop, which the kit bans, in place of an RVT or
# LVT one; the other turns allowed gates into their SLVT twins until the share
# is one cell over the limit. Twins share footprint and pins, so each copy
# stays a legal DEF and fails one rule alone.
def plant(path, banned, limit, classes, folder):
    masters = components(path)
    flop = next((name for name, master in sorted(masters.items())
                 if re.fullmatch(r"SDFHx\d_ASAP7_75t_[RL]", master) and twin(master) in banned
                 and not name.startswith("spare_")), None)
    if flop is None:
        sys.exit(f"{path}: no RVT or LVT scan flop with a banned SLVT twin")

    slvt, logic = slvt_count(masters.values(), classes)
    needed = int(limit * logic / 100) + 1 - slvt
    gates = [name for name, master in sorted(masters.items())
             if classes.get(master) == "CORE" and not master.endswith("_SL") and master not in banned
             and twin(master) in classes and twin(master) not in banned and not name.startswith("spare_")]
    if needed <= 0 or len(gates) < needed:
        sys.exit(f"{path}: cannot raise the SLVT share over {limit:g}% ({slvt} of {logic}, {len(gates)} gates)")
    raised = set(gates[:needed])

    os.makedirs(folder, exist_ok=True)
    copies = {kind: open(os.path.join(folder, kind + ".def"), "w") for kind in ("banned", "slvt")}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:1] == ["END"]:
                section = None
            changed = {}
            if section and words[:1] == ["-"] and len(words) > 2:
                if words[1] == flop:
                    changed["banned"] = line.replace(f" {words[2]} ", f" {twin(words[2])} ", 1)
                if words[1] in raised:
                    changed["slvt"] = line.replace(f" {words[2]} ", f" {twin(words[2])} ", 1)
            for kind, copy in copies.items():
                copy.write(changed.get(kind, line))
    for copy in copies.values():
        copy.close()
    print(f"planted {flop} {twin(masters[flop])} in banned.def and {needed} SLVT gates in slvt.def under {folder}")


def twin(master):
    return re.sub(r"_(R|L)$", "_SL", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", nargs="+", required=True, help="placed or routed DEFs")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--slvt-limit", type=float, required=True, help="SLVT share of the cells, percent")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--plant", metavar="DIR", help="write bad copies of the first DEF there and stop")
    args = parser.parse_args()

    lefs = args.lef or sorted(os.path.join(LEF_DIR, name) for name in os.listdir(LEF_DIR)
                              if re.fullmatch(r"asap7sc7p5t_28_(R|L|SL)_1x_220121a\.lef", name))
    for path in args.layouts + [args.banned] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    with open(args.banned) as listing:
        banned = {line.strip() for line in listing if line.strip()}
    sizes, classes = read_lefs(lefs)

    if args.plant:
        plant(args.layouts[0], banned, args.slvt_limit, classes, args.plant)
        return 0
    for path in args.layouts:
        check_layout_cells(path, banned, args.slvt_limit, classes)
    print(f"{len(failures)} failed" if failures else "cell check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
