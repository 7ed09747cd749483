#!/usr/bin/env python3
import argparse
import re

from scan_flush import loads_by_net, read_netlist, trace_chain

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("broken")
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

# The middle flop of the chain takes its scan input from its own D net, so the
# chain is cut there and the rest of it shifts functional data.
_, _, aliases, cells = read_netlist(args.netlist)
flops, *_ = trace_chain(args.chain, loads_by_net(aliases, cells), cells, {f"scan_out[{args.chain}]"})
flop = flops[len(flops) // 2]
_, pins = cells[flop]
data = pins["D"] if re.fullmatch(r"\w+(\[\d+\])?", pins["D"]) else f"\\{pins['D']} "
text = open(args.netlist).read()
scan_pin = re.compile(r"\.SI\(\s*\\?" + re.escape(pins["SI"]) + r"\s*\)")
assert len(scan_pin.findall(text)) == 1, f"scan input net {pins['SI']} is not unique"
open(args.broken, "w").write(scan_pin.sub(lambda _: f".SI({data})", text))
print(f"chain {args.chain}: {flop} takes its scan input from {pins['D']}")
