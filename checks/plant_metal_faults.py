#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
LOGIC = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "OAI22", "AND2", "OR2", "XOR2", "XNOR2")
FIX_NET = "metal_fix_0"


# LEF
def footprints(paths):
    """Size and pin names of every cell master."""
    cells = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    cells[name] = [None, set()]
                elif name and words[:1] == ["SIZE"]:
                    cells[name][0] = (words[1], words[3])
                elif name and words[:1] == ["PIN"]:
                    cells[name][1].add(words[1])
    return cells


def same_footprint(master, cells):
    """Another drive of the same logic function on the same footprint, if the kit has one."""
    match = re.fullmatch(r"([A-Z0-9]+)x\w+?(_ASAP7_75t_\w+)", master)
    if not match or not match.group(1).startswith(LOGIC) or master not in cells:
        return None
    for other, footprint in sorted(cells.items()):
        twin = re.fullmatch(r"([A-Z0-9]+)x\w+?(_ASAP7_75t_\w+)", other)
        if other != master and twin and twin.groups() == match.groups() and footprint == cells[master]:
            return other
    return None


# COPIES
# spare_input.def: one input of a spare buffer moved from its tie net onto a
#   logic net, its output still open
# spare_fix.def: the same buffer put into that logic net, driving one of its
#   loads on a new net, as a metal fix would
# spare_moved.def: that spare moved by one site
# resized.def: one logic cell swapped to another drive of the same footprint
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF that a metal fix starts from")
    parser.add_argument("folder")
    parser.add_argument("--lef", nargs="*", default=None, help="cell LEFs")
    parser.add_argument("--banned", help="banned cells; those absent from the start go to banned_absent.txt")
    args = parser.parse_args()

    cells = footprints(args.lef or sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))))
    os.makedirs(args.folder, exist_ok=True)
    kinds = ("spare_input", "spare_fix", "spare_moved", "resized")
    copies = {kind: open(os.path.join(args.folder, kind + ".def"), "w") for kind in kinds}
    masters = {}
    spare = net = load = None
    done = set()
    section = None

    with open(args.start) as text:
        for line in text:
            words = line.split()
            changed = {}
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                if section == "NETS":
                    changed["spare_fix"] = line.replace(f"NETS {words[1]} ", f"NETS {int(words[1]) + 1} ", 1)
            elif words[:2] == ["END", "NETS"] and spare and load:
                section = None
                changed["spare_fix"] = f"    - {FIX_NET} ( {spare} Y ) ( {load[0]} {load[1]} ) + USE SIGNAL ;\n" + line
            elif words[:1] == ["END"]:
                section = None

            # Components
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                name, master = words[1], words[2]
                masters[name] = master
                if spare is None and re.fullmatch(r"spare_\d+_buf0", name) and "(" in words:
                    spare = name
                    at = words.index("(")
                    changed["spare_moved"] = line.replace(f"( {words[at + 1]} {words[at + 2]} )",
                                                          f"( {int(words[at + 1]) + 54} {words[at + 2]} )", 1)
                elif "resized" not in done and not name.startswith("spare_"):
                    twin = same_footprint(master, cells)
                    if twin:
                        changed["resized"] = line.replace(f" {master} ", f" {twin} ", 1)
                        print(f"resized {name} from {master} to {twin}")

            # Nets
            elif section == "NETS" and spare:
                if f"( {spare} A )" in line:
                    changed["spare_input"] = changed["spare_fix"] = line.replace(f" ( {spare} A )", "", 1)
                elif net is None and words[:1] == ["-"] and "USE" in words and not words[1].startswith("spare_"):
                    pins = re.findall(r"\( (\S+) (\S+) \)", line[:line.index("+")])
                    logic = all(comp in masters and masters[comp].startswith(LOGIC) for comp, pin in pins)
                    loads = [(comp, pin) for comp, pin in pins if pin != "Y"]
                    if logic and 3 <= len(pins) <= 5 and len(loads) == len(pins) - 1:
                        net, load = words[1], loads[-1]
                        head = f"- {net} "
                        changed["spare_input"] = line.replace(head, f"{head}( {spare} A ) ", 1)
                        changed["spare_fix"] = line.replace(head, f"{head}( {spare} A ) ", 1) \
                            .replace(f" ( {load[0]} {load[1]} )", "", 1)
                        print(f"{spare} A joins {net}; in the fix its Y drives {load[0]} {load[1]} on {FIX_NET}")

            for kind in kinds:
                if kind in changed and changed[kind] != line:
                    done.add(kind)
                    copies[kind].write(changed[kind])
                else:
                    copies[kind].write(line)
    for copy in copies.values():
        copy.close()

    # A placed start still holds the cells that the kit update bans, so the
    # ECO check reads the banned cells that it lacks.
    if args.banned:
        with open(args.banned) as listing:
            banned = {line.strip() for line in listing if line.strip()}
        absent = sorted(banned - set(masters.values()))
        if not absent:
            sys.exit("every banned cell is in the start")
        with open(os.path.join(args.folder, "banned_absent.txt"), "w") as listing:
            listing.write("".join(name + "\n" for name in absent))

    with open(os.path.join(args.folder, "used_spare.txt"), "w") as listing:
        listing.write(f"{spare}\n")
    with open(os.path.join(args.folder, "no_spares.txt"), "w"):
        pass
    if done != set(kinds):
        sys.exit(f"could not plant {', '.join(sorted(set(kinds) - done))}")
    print(f"planted {', '.join(kinds)} in copies under {args.folder}; used spare {spare}")


if __name__ == "__main__":
    main()
