#!/usr/bin/env python3
"""Random-pattern signatures of the nets of two gate netlists.

Registers, clock gates and macros are cut: their outputs take the same random
values in both netlists, matched by instance and pin name, and so do the
ports. A net of one netlist then equals a net of the other, or a function of
its nets, for every register state when the signatures agree.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_functions(paths):
    """Cell name -> {output pin: Python expression over the input pins}; None for a sequential cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|memory)\b", line) \
                        or "clock_gating_integrated_cell" in line:
                    cells[cell] = None
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]+)"', line)
                if match and pin and cells.get(cell) is not None:
                    cells[cell][pin] = translate(match.group(1))
    return cells


def translate(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), function, "eval")


# NETLIST
def read_netlist(path):
    """(ports in, ports out, instances [(cell, name, {pin: net})], assigns {lhs: rhs})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]
    inputs, outputs, instances, assigns = [], [], [], {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            words = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [words]
            (inputs if head == "input" else outputs).extend(names)
        elif head in ("wire", "inout"):
            continue
        elif head == "assign":
            lhs, rhs = statement[len(head):].split("=")
            assigns[lhs.strip()] = rhs.strip()
        elif head == "endmodule":
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit(f"cannot read: {statement[:120]}")
            cell, name, pins = match.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = net.lstrip("\\").strip()
            instances.append((cell, name, connections))
    return inputs, outputs, instances, assigns


class Design:
    def __init__(self, path, functions, seed, constants):
        self.path = path
        self.inputs, self.outputs, self.instances, self.assigns = read_netlist(path)
        self.drivers = {}
        self.driver_of = {}
        self.cut = {}
        self.by_name = {}
        for cell, name, pins in self.instances:
            self.by_name[name] = (cell, pins)
            table = functions.get(cell, "unknown")
            if table == "unknown" and not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                raise SystemExit(f"{path}: no Liberty for {cell}")
            for pin, net in pins.items():
                if table is None or table == "unknown":
                    if pin in ("QN", "Q", "GCLK", "IQ", "IQN") or pin.startswith("rd_out["):
                        self.cut[net] = (name, pin)
                elif pin in table:
                    self.drivers[net] = (table[pin], {p: n for p, n in pins.items() if p not in table})
                    self.driver_of[net] = (cell, name, pins)
        self.seed = seed
        self.constants = constants
        self.values = {}

    def free(self, key):
        # Each bus has sparse ones in a third of the patterns and sparse zeros in
        # another, so that wide compares and counts see both values.
        bus = re.sub(r"\[\d+\]", "", key)
        classes = random.Random(f"{self.seed}:{bus}")
        first, second = classes.getrandbits(WIDTH), classes.getrandbits(WIDTH)
        sparse_patterns, dense_patterns = first & second, ~first & ~second & MASK
        generator = random.Random(f"{self.seed}:{key}")
        words = [generator.getrandbits(WIDTH) for _ in range(9)]
        sparse = words[1] & words[2] & words[3] & words[4]
        dense = words[5] | words[6] | words[7] | words[8]
        half_patterns = MASK ^ sparse_patterns ^ dense_patterns
        return (sparse & sparse_patterns) | (words[0] & half_patterns) | (dense & dense_patterns)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current in self.constants:
                self.values[current] = MASK if self.constants[current] else 0
            elif current in self.cut:
                name, pin = self.cut[current]
                self.values[current] = self.free(f"{strip(name)}/{pin}")
            elif current in self.drivers:
                expression, inputs = self.drivers[current]
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                self.values[current] = eval(expression, {}, {"v": {p: self.values[n] for p, n in inputs.items()}}) \
                    & MASK
            elif current in self.assigns:
                source = self.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            else:
                self.values[current] = self.free(current)
            stack.pop()
        return self.values[net]

    def pin_net(self, instance, pin):
        return self.by_name[instance][1][pin]


def strip(name):
    """Register names as the two netlists share them."""
    return re.sub(r"\$_\w+_$", "", name)


def find_register(design, pattern):
    if not hasattr(design, "registers"):
        design.registers = {}
        for cell, name, pins in design.instances:
            design.registers.setdefault(strip(name), []).append(name)
    hits = design.registers.get(pattern)
    if hits is None:
        hits = [name for key, names in design.registers.items() if re.fullmatch(pattern, key) for name in names]
    if len(hits) != 1:
        raise SystemExit(f"{design.path}: {pattern} matches {hits[:5]}")
    return hits[0]


def cone(synth, layout, register, shown):
    """New gates of the synthesized netlist behind a register's D, back to nets that the layout has."""
    known = {}
    for net in layout.drivers.keys() | layout.cut.keys() | set(layout.inputs):
        signature = layout.value(net)
        ones = bin(signature).count("1")
        if min(ones, WIDTH - ones) < WIDTH // 64:
            continue
        known.setdefault(signature, net)
        known.setdefault(signature ^ MASK, "!" + net)
    driver_of = synth.driver_of
    start = synth.pin_net(find_register(synth, register), "D")
    queue, seen = [start], set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        signature = synth.value(net)
        if net != start and signature in known:
            print(f"  {net} = layout {known[signature]}")
            continue
        if net in synth.cut:
            print(f"  {net} = register output {synth.cut[net]}, not in the layout as a net")
            continue
        if net not in driver_of:
            print(f"  {net}: no driver")
            continue
        cell, name, pins = driver_of[net]
        print(f"  new {cell} {name} " + " ".join(f"{pin}={pin_net}" for pin, pin_net in sorted(pins.items())))
        queue.extend(pin_net for pin, pin_net in pins.items() if pin_net != net)
        if len(seen) > shown:
            print("  ... cone cut short")
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose D input may differ")
    parser.add_argument("--all", action="store_true", help="compare the D input of every register")
    parser.add_argument("--equal", action="store_true", help="fail if any register differs")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    functions = read_functions(args.libs)
    constants = {"scan_en": 0, "scan_mode": 0}
    layout = Design(args.layout, functions, args.seed, constants)
    synth = Design(args.synth, functions, args.seed, constants)
    registers = args.registers
    if args.all:
        registers = [strip(name) for cell, name, pins in synth.instances if "D" in pins and name in
                     {n for n, _ in synth.cut.values()}]
    differ = []
    for register in registers:
        old = layout.value(layout.pin_net(find_register(layout, register), "D"))
        new = synth.value(synth.pin_net(find_register(synth, register), "D"))
        if old != new:
            differ.append(register)
            print(f"{register}: D differs in {bin(old ^ new).count('1')} of {WIDTH} patterns")
    print(f"{len(differ)} of {len(registers)} registers differ")
    if args.equal:
        sys.exit(1 if differ else 0)
    for register in differ:
        print(f"cone of {register}:")
        cone(synth, layout, register, 200)


if __name__ == "__main__":
    main()
