"""Pointwise pace of single-layer cases, measured from the bench's transfer times.

  pace_cases.py write DIR     writes one case folder for each shape under DIR
  pace_cases.py report DIR    reads DIR/<shape>.log and prints the paces

Each shape is one 8 x 8 layer at stride 1, streamed SE, without residual, run
with the bench's workload settings: the sink is always ready and the sources
never pause. The expansion pace is the mean interval between the first act_in
beats of consecutive pixels, and the projection pace that of the first act_out
beats, both from pixel 4 to the last, in core cycles a pixel. The group time
is the sum over a pixel's groups of max(inputs, drain slots of the previous
group), with 32 slots for every group but a pixel's last, and for the last
group of the expansion 16 slots up to 16 channels and 32 otherwise. The report
fails when a log is missing, did not end in BENCH PASS or lacks a transfer.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from anthurium_model import ACT_RELU, ceil_div, group_sizes  # noqa: E402

SIZE = 8
FIRST_PIXEL = 4

# name: (Cin, Cexp, Cout)
SHAPES = {
    "x3_3_16": (3, 3, 16),
    "x6_8_16": (6, 8, 16),
    "x16_16_16": (16, 16, 16),
    "x24_16_16": (24, 16, 16),
    "x8_17_16": (8, 17, 16),
    "x16_40_16": (16, 40, 16),
    "p16_8_8": (16, 8, 8),
    "p16_16_8": (16, 16, 8),
    "p16_20_17": (16, 20, 17),
    "p16_26_19": (16, 26, 19),
    "p16_31_32": (16, 31, 32),
    "p16_40_32": (16, 40, 32),
    "p16_52_32": (16, 52, 32),
    "p16_53_32": (16, 53, 32),
    "p16_56_32": (16, 56, 32),
    "p16_40_48": (16, 40, 48),
    "p16_40_64": (16, 40, 64),
    "p16_64_64": (16, 64, 64),
    "p16_160_32": (16, 160, 32),
}


def group_time(inputs, channels, expansion):
    sizes = group_sizes(channels)
    slots = [32] * (len(sizes) - 1)
    slots.append(32 if not expansion or sizes[-1] > 16 else 16)
    if not expansion:
        slots[-1] = sizes[-1]
    return sum(max(inputs, slots[g - 1]) for g in range(len(sizes)))


def write(root):
    for index, (name, (cin, cexp, cout)) in enumerate(SHAPES.items()):
        layer = make_cases.legal_layer(700 + index, SIZE, SIZE, cin, cexp, cout, max(4, cexp // 4),
                                       dw_act=ACT_RELU)
        case = make_cases.build(make_cases.Case("workload", [layer]))
        make_cases.write_case(case, root / name)


def pace(times, beats_per_pixel):
    firsts = times[::beats_per_pixel]
    if len(firsts) != SIZE * SIZE:
        raise ValueError(f"{len(times)} transfers, not {SIZE * SIZE * beats_per_pixel}")
    return (firsts[-1] - firsts[FIRST_PIXEL]) / (len(firsts) - 1 - FIRST_PIXEL)


def report(root):
    print(f"{'shape':12s} {'Cin':>4s} {'Cexp':>5s} {'Cout':>5s}   {'expansion':>9s} {'group':>6s}"
          f"   {'projection':>10s} {'group':>6s} {'ratio':>6s}")
    failed = []
    for name, (cin, cexp, cout) in SHAPES.items():
        log = root / f"{name}.log"
        try:
            lines = log.read_text().splitlines()
            if not lines or lines[-1] != "BENCH PASS":
                raise ValueError("the run did not end in BENCH PASS")
            ins = [int(line.split()[2]) for line in lines if line.startswith("PACE in ")]
            outs = [int(line.split()[2]) for line in lines if line.startswith("PACE out ")]
            expansion = pace(ins, ceil_div(cin, 16))
            projection = pace(outs, ceil_div(cout, 16))
        except (OSError, ValueError, IndexError) as error:
            failed.append(f"{name}: {error}")
            continue
        exp_time = group_time(cin, cexp, True)
        prj_time = group_time(cexp, cout, False)
        print(f"{name:12s} {cin:4d} {cexp:5d} {cout:5d}   {expansion:9.2f} {exp_time:6d}"
              f"   {projection:10.2f} {prj_time:6d} {projection / prj_time:6.3f}")
    for line in failed:
        print(f"FAIL {line}")
    return 1 if failed else 0


def main(argv):
    if len(argv) != 2 or argv[0] not in ("write", "report"):
        sys.exit(__doc__)
    root = Path(argv[1])
    if argv[0] == "write":
        write(root)
        print(" ".join(SHAPES))
        return 0
    return report(root)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
