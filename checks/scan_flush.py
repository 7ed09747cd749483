#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 32
CHAIN_SPREAD = 8
SHIFT_PERIOD_NS = 10
HELD_HIGH = {"scan_mode", "scan_en", "core_rst_n", "noc_rst_n"}
CLOCKS = {"core_clk", "noc_clk"}
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

failures = []


def fail(what):
    print("FAIL " + what)
    failures.append(what)


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    top = re.search(r"^\s*module\s+(\S+)", text, re.M).group(1)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M)
    aliases = {net_name(left): net_name(right)
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^(){},]*?)\s*\)", body)}
        cells[net_name(name)] = (master, pins)
    return top, ports, aliases, cells


def loads_by_net(aliases, cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((left, "assign"))
    return loads


# CHAINS
# Scan stops reached from a net through buffers, inverters and assigns: a
# scan flop's SI, a lockup latch's D or a scan output, each with the
# number of inversions on the way.
def scan_stops(net, loads, cells, outputs):
    stops, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            if pin == "assign":
                queue.append((name, inversions))
                continue
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", name, inversions))
            elif master.startswith("DLL") and pin == "D":
                stops.append(("latch", name, inversions))
            elif PASSING.match(master) and "Y" in pins:
                queue.append((pins["Y"], inversions + bool(INVERTING.match(master))))
    return stops


def trace_chain(chain, loads, cells, outputs):
    flops, latches, inversions = [], [], 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        stops = scan_stops(net, loads, cells, outputs)
        if len(stops) != 1:
            where = f"after {len(flops)} flops" if flops else "at its scan input"
            what = "reaches nothing" if not stops else "forks to " + ", ".join(stop[1] for stop in stops[:3])
            return flops, latches, inversions, f"chain {chain} {what} {where}"
        kind, name, passed = stops[0]
        inversions += passed
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, latches, inversions, f"chain {chain} ends on {name}"
            return flops, latches, inversions, None
        if name in visited:
            return flops, latches, inversions, f"chain {chain} loops at {name}"
        visited.add(name)
        master, pins = cells[name]
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = pins.get("QN")
        else:
            latches.append(name)
            net = pins.get("Q")


# PATTERN
# Every chain shifts a walking one and a walking zero at its own position, so
# that a crossed chain shows, with alternating bits between them and seeded
# random bits after them.
def pattern(chain, cycles):
    bits = [int(cycle == chain) for cycle in range(CHAINS)]
    bits += [cycle % 2 for cycle in range(CHAINS)]
    bits += [int(cycle != chain) for cycle in range(CHAINS)]
    draw = random.Random(chain)
    bits += [draw.randrange(2) for _ in range(cycles - len(bits))]
    return bits


# TESTBENCH
def testbench(top, ports, cycles, stimulus):
    connections = []
    for direction, msb, _, name in ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in CLOCKS:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    connections = ",\n".join(connections)
    half = SHIFT_PERIOD_NS // 2
    return f"""`timescale 1ns/1ps
module scan_flush_tb;
  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  int file;

  {top} dut (
{connections}
  );

  // The scan inputs change early in the low phase, and the outputs are read
  // a nanosecond later, well before the rising edge that shifts.
  initial begin
    $readmemb("{stimulus}", stimulus);
    file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #2 scan_in = stimulus[cycle];
      #1 $fdisplay(file, "%b", scan_out);
      #{half - 3} clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


# CELL MODELS
# The kit ships its cell models in RVT only. The LVT and SLVT cells behave the
# same, so a copy with renamed modules and without the shared primitives
# stands in for them.
def cell_models(rvt_files, folder):
    files = list(rvt_files)
    for flavor in ("L", "SL"):
        path = os.path.join(folder, f"cells_{flavor}.v")
        with open(path, "w") as copy:
            for rvt in rvt_files:
                with open(rvt) as source:
                    text = source.read()
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(path)
    return files


# MEASURE
# A chain's measured length is the first cycle from which its scan output
# repeats its pattern, in either polarity, to the end of the run.
def measure(column, bits):
    for length in range(len(column) - 3 * CHAINS + 1):
        shifted = column[length:]
        expected = "".join(str(bit) for bit in bits[:len(shifted)])
        inverted = expected.translate(str.maketrans("01", "10"))
        if shifted == expected:
            return length, 0
        if shifted == inverted:
            return length, 1
    return None, None


def first_difference(column, bits, length, parity):
    for cycle in range(length, len(column)):
        expected = str(bits[cycle - length] ^ parity)
        if column[cycle] != expected:
            return cycle, column[cycle], expected
    return None, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="the kit's RVT cell models")
    parser.add_argument("--macros", required=True, help="the macros' simulation models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    top, ports, aliases, cells = read_netlist(args.netlist)
    loads = loads_by_net(aliases, cells)
    port_bits = {"input": set(), "output": set()}
    for direction, msb, lsb, name in ports:
        if msb:
            port_bits[direction].update(f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1))
        else:
            port_bits[direction].add(name)
    missing = [f"scan_in[{chain}]" for chain in range(CHAINS) if f"scan_in[{chain}]" not in port_bits["input"]]
    missing += [f"scan_out[{chain}]" for chain in range(CHAINS) if f"scan_out[{chain}]" not in port_bits["output"]]
    if missing:
        fail(f"netlist lacks scan ports {', '.join(missing[:4])}")
        return 1

    # TRACE
    scan_outputs = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    traced, seen = [], set()
    for chain in range(CHAINS):
        flops, latches, inversions, broken = trace_chain(chain, loads, cells, scan_outputs)
        if broken:
            fail(broken)
        traced.append((len(flops), len(latches), inversions % 2, broken is None))
        seen.update(flops)
    # Unused spare flops join a chain only when a fix puts them to use.
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    spares = {name for name in scan_flops - seen if name.startswith("spare_")}
    if spares:
        print(f"note: {len(spares)} spare flops on no chain")
    outside = sorted(scan_flops - seen - spares)
    if outside:
        fail(f"scan flops on no chain: {len(outside)} of {len(scan_flops)}, such as {outside[0]}")

    # SIMULATE
    longest = max(flops for flops, *_ in traced)
    cycles = 2 * longest + 3 * CHAINS + 8
    patterns = [pattern(chain, cycles) for chain in range(CHAINS)]
    stimulus = os.path.join(args.work, "stimulus.mem")
    with open(stimulus, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench = os.path.join(args.work, "scan_flush_tb.sv")
    with open(bench, "w") as source:
        source.write(testbench(top, ports, cycles, os.path.abspath(stimulus)))
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as listing:
        for model in cell_models(args.cells.split(), args.work):
            listing.write(f"-v {os.path.abspath(model)}\n")
        for model in args.macros.split():
            listing.write(f"-v {os.path.abspath(model)}\n")
        listing.write(os.path.abspath(args.netlist) + "\n")
        listing.write(os.path.abspath(bench) + "\n")
    output = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as record:
        try:
            status = subprocess.run(shlex.split(args.simulator) + [os.path.abspath(files)],
                                    cwd=args.work, stdout=record, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"simulator did not start: {error}")
            return 1
    rows = open(output).read().split() if os.path.exists(output) else []
    if status != 0 or len(rows) != cycles:
        fail(f"simulation ended with status {status} after {len(rows)} of {cycles} cycles (see {log})")
        return 1

    # COMPARE
    print(f"{cycles} shift cycles of {SHIFT_PERIOD_NS} ns")
    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverted':>8}  {'measured':>8}")
    measured = []
    for chain in range(CHAINS):
        flops, latches, parity, whole = traced[chain]
        column = "".join(row[CHAINS - 1 - chain] for row in rows)
        length, polarity = measure(column, patterns[chain])
        shown = "none" if length is None else length
        print(f"{chain:>5}  {flops:>5}  {latches:>7}  {'yes' if parity else 'no':>8}  {shown:>8}")
        if length is None:
            cycle, value, expected = first_difference(column, patterns[chain], flops, parity)
            fail(f"scan_out[{chain}] never repeats its pattern, and reads {value} in cycle {cycle} "
                 f"where {flops} traced flops give {expected}")
            continue
        measured.append(length)
        if whole and (length, polarity) != (flops, parity):
            fail(f"scan_out[{chain}] repeats its pattern after {length} cycles"
                 f"{', inverted' if polarity else ''}, against {flops} traced flops"
                 f"{', inverted' if parity else ''}")
    if measured:
        spread = max(measured) - min(measured)
        print(f"measured lengths {min(measured)} to {max(measured)}, spread {spread} (at most {CHAIN_SPREAD})")
        if spread > CHAIN_SPREAD:
            fail(f"chain lengths spread by {spread} flops")
    print(f"run time {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    status = main()
    if failures or status:
        print(f"SCAN FLUSH FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("SCAN FLUSH PASS")
