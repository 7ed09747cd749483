import argparse
import filecmp
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import anthurium_model as model  # noqa: E402
import make_cases  # noqa: E402
from anthurium_model import (  # noqa: E402
    CONFIG, DWPARAM, FC1, RELEASE_1_1, REVISION_1_2, REVISIONS, WEIGHTS, LayerConfig, Param,
    config_check, encode_config, encode_header, gate_value, hsigmoid, hswish, pool_average, requant,
    sat8, sat32,
)


def arithmetic_cases():
    """Hand-worked values: (name, result, expected)."""
    return [
        ("sat8 high", sat8(200), 127),
        ("sat8 low", sat8(-300), -128),
        ("sat32 high", sat32(1 << 40), 2147483647),
        ("sat32 low", sat32(-(1 << 40)), -2147483648),
        ("rounding half up", requant(101, Param(0, 1, 1)), 51),
        ("rounding negative half", requant(-101, Param(0, 1, 1)), -50),
        ("rounding negative below half", requant(-102, Param(0, 1, 1)), -51),
        ("shift 0", requant(-129, Param(0, 1, 0)), -128),
        ("bias saturates before multiply", requant(2147483647, Param(5, 1, 24)), 127),
        ("shift 63", requant(-2147483648, Param(0, 65535, 63)), 0),
        ("multiplier 65535", requant(1000, Param(24, 65535, 20)), 64),
        ("hswish -128", hswish(-128), 0),
        ("hswish -64", hswish(-64), 0),
        ("hswish -63", hswish(-63), -1),
        ("hswish -32", hswish(-32), -8),
        ("hswish -1", hswish(-1), -1),
        ("hswish 1", hswish(1), 0),
        ("hswish 64", hswish(64), 64),
        ("hswish 127", hswish(127), 127),
        ("hsigmoid -128", hsigmoid(-128), 0),
        ("hsigmoid -63", hsigmoid(-63), 1),
        ("hsigmoid 0", hsigmoid(0), 64),
        ("hsigmoid 64", hsigmoid(64), 128),
        ("hsigmoid 127", hsigmoid(127), 128),
        ("gate full", gate_value(100, 128, -5), 100),
        ("gate closed", gate_value(100, 0, -5), -5),
        ("gate half", gate_value(100, 64, -5), 48),
        ("gate rounds toward plus", gate_value(-1, 64, 0), 0),
        ("gate negative", gate_value(-3, 64, 0), -1),
        ("gate saturates", gate_value(-128, 128, 127), -128),
        ("pool average of 196", pool_average(9800, 21400, 22), 50),
        ("pool average saturates", pool_average(-40000, 21400, 22), -128),
    ]


def format_cases():
    benchmark = model.benchmark_config()
    wide_row = LayerConfig(height=1, width=16, cin=16, cout=16, cexp=256, csq=8, strip_cols=16,
                           exp_p_base=128, prj_w_base=192, prj_p_base=448)
    too_wide = LayerConfig(height=1, width=17, cin=16, cout=16, cexp=256, csq=8, strip_cols=17,
                           exp_p_base=128, prj_w_base=192, prj_p_base=448)
    packed = LayerConfig(height=7, width=7, cin=64, cout=40, cexp=240, csq=60, strip_cols=7,
                         exp_p_base=512, prj_w_base=572, prj_p_base=1052)
    return [
        ("FC1 length", benchmark.fc1_length(), 660),
        ("FC2 length", benchmark.fc2_length(), 480),
        ("header", encode_header(FC1, 0x1234, 660), 0x294123404),
        ("config beat 1", encode_config(benchmark)[0], 0x0E2A2800A020200E0E),
        ("config beat 2", encode_config(benchmark)[1], 0x170016800A000C8000000000000),
        ("staged FC1 pair-words", benchmark.fc1_stage_words(), 330),
        ("staged pair-words", benchmark.stage_words(), 570),
        ("staged region ends at 1024", config_check(replace(benchmark, se_base=454)), 0),
        ("staged region ends at 1025", config_check(replace(benchmark, se_base=455)), 6),
        ("256 line words", config_check(wide_row), 0),
        ("272 line words", config_check(too_wide), 4),
        ("1,062 pair-words", packed.exp_weight_words() + packed.prj_weight_words()
         + packed.exp_param_words() + packed.prj_param_words(), 1062),
    ]


def decoder_cases():
    """Stale sequence numbers are dropped quietly, unknown types are not."""
    layer = LayerConfig(height=2, width=2, cin=16, cout=16, cexp=32, csq=8, strip_cols=2,
                        exp_p_base=16, prj_w_base=24, prj_p_base=56)
    beats = []
    for kind, seq, payload in ((CONFIG, 10, encode_config(layer)), (WEIGHTS, 9, [0xFF] * 2)):
        words = [encode_header(kind, seq, len(payload))] + payload
        beats += [(int(n == len(words) - 1), word) for n, word in enumerate(words)]
    engine = model.Engine()
    engine.load(beats)
    results = []
    while True:
        header, payload = engine.next_packet()
        if header is None:
            break
        engine.handle_packet(header, payload)
    results.append(("stale packet", (engine.status_error, engine.banks[0][0], engine.expected), (0, 0, 11)))
    engine.handle_packet(model.Header(9, 11, 0, 0), [])
    results.append(("unknown type", engine.status_error, 1))

    # Six FC1 outputs over two inputs: seven beats, the last parameter beat alone in its pair-word.
    engine = model.Engine()
    end = engine.write_staged(10, [0x0101 * (n + 1) for n in range(7)], 2)
    results.append(("staged group end", end, 14))
    results.append(("staged odd half left", (engine.banks[13][0], engine.banks[13][16]), (7, 0)))
    return results


# REVISION 1.2
SMALL_LAYER = LayerConfig(height=2, width=2, cin=16, cout=16, cexp=32, csq=8, strip_cols=2,
                          exp_p_base=16, prj_w_base=24, prj_p_base=56)
REJECTED_LAYER = replace(SMALL_LAYER, cout=70)


def packet_beats(packets):
    """(kind, seq, payload, address) as NoC beats."""
    beats = []
    for kind, seq, payload, address in packets:
        words = [encode_header(kind, seq, len(payload), address)] + list(payload)
        beats += [(int(n == len(words) - 1), word) for n, word in enumerate(words)]
    return beats


def decode(packets, revision, act_in=()):
    engine = model.Engine(revision)
    engine.run(packet_beats(packets), list(act_in))
    return engine


def config(seq, layer=SMALL_LAYER):
    return (CONFIG, seq, encode_config(layer), 0)


def weights(seq, address=0, beats=2, kind=WEIGHTS):
    return (kind, seq, [0x0101 * (n + 1) for n in range(beats)], address)


def both(packets, act_in=()):
    """status_error at the end of the stream in release 1.1 and revision 1.2."""
    return tuple(decode(packets, revision, act_in).status_error for revision in REVISIONS)


def revision_cases():
    """Each case gives status_error in release 1.1 and in revision 1.2. After CONFIG 10 and
    WEIGHTS 11 the decoder expects 12."""
    results = [
        ("in order", both([config(10), weights(11)]), (0, 0)),
        ("gap of one in loading", both([config(10), weights(12)]), (0, 1)),
        ("header behind", both([config(10), weights(9)]), (0, 0)),
        ("32767 behind is discarded", both([config(10), weights(11), weights(12 - 32767)]), (0, 0)),
        ("32768 behind is ahead", both([config(10), weights(11), weights(12 + 32768)]), (0, 1)),
        ("first header after reset", both([config(0x8000)]), (0, 0)),
        ("65535 to 0", both([config(0xFFFF), weights(0)]), (0, 0)),
        ("gap across the wrap", both([config(0xFFFF), weights(1)]), (0, 1)),
        ("CONFIG after an error", both([config(10), (9, 11, [], 0), config(12)]), (0, 0)),
        ("CONFIG ahead keeps the flag", both([config(10), (9, 11, [], 0), config(13)]), (0, 1)),
        ("CONFIG ahead after a clean load", both([config(10), config(12)]), (0, 1)),
        ("banks end at 1024", both([config(10), weights(11, address=1022, beats=4)]), (0, 0)),
        ("store ends at 256", both([config(10), weights(11, address=252, beats=4, kind=DWPARAM)]), (0, 0)),
        ("rejected, then in order", both([config(10, REJECTED_LAYER), weights(12), config(13)], [(1, 0)]), (0, 0)),
        ("rejected, then CONFIG ahead", both([config(10, REJECTED_LAYER), config(12)], [(1, 0)]), (0, 1)),
    ]

    # A write from inside to beyond the end: the beats inside are written, and the error
    # comes with the first beat beyond, NoC beat 8 for the banks and 6 for the store (the
    # WEIGHTS or DWPARAM header is beat 3).
    for revision in REVISIONS:
        trace = {RELEASE_1_1: [], REVISION_1_2: [(8, 1)]}[revision]
        engine = decode([config(10), weights(11, address=1022, beats=8)], revision)
        results.append((f"banks past the end in {revision}", (engine.banks[1023][16], engine.status_trace),
                        (4, trace)))
        trace = {RELEASE_1_1: [], REVISION_1_2: [(6, 1)]}[revision]
        engine = decode([config(10), weights(11, address=254, beats=4, kind=DWPARAM)], revision)
        results.append((f"store past the end in {revision}", (engine.param_store[255][0], engine.status_trace),
                        (2, trace)))
    return results


def budget_cases():
    total = model.layer_cycles(model.benchmark_config())["total"]
    fast = model.layer_cycles(model.benchmark_config(), timing=model.grade_timing("fast"))["total"]
    return [
        ("benchmark within budget", total <= model.CYCLE_BUDGET, True),
        ("released benchmark unchanged by the grades", total, 65864),
        ("benchmark of the 1,250 MHz grade within budget", fast <= model.CYCLE_BUDGET, True),
    ]


def regeneration_differences():
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(root=Path(scratch), report=False)
        differences = []
        for case in sorted(make_cases.CASE_BUILDERS):
            for name in ("noc.hex", "act_in.hex", "act_out.hex", "case.hex"):
                fresh = Path(scratch) / case / name
                committed = make_cases.CASES / case / name
                if not committed.exists() or not filecmp.cmp(fresh, committed, shallow=False):
                    differences.append(f"{case}/{name}")
        return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", action="store_true", help="expect a wrong hswish(127)")
    parser.add_argument("--skip-regeneration", action="store_true")
    options = parser.parse_args()

    cases = arithmetic_cases() + format_cases() + decoder_cases() + revision_cases() + budget_cases()
    if options.perturb:
        cases = [(name, result, 126 if name == "hswish 127" else expected) for name, result, expected in cases]
    failures = [f"{name}: got {result}, expected {expected}" for name, result, expected in cases
                if result != expected]

    if not options.skip_regeneration:
        failures += [f"regenerated {path} differs" for path in regeneration_differences()]

    for failure in failures:
        print("FAIL", failure)
    print(f"{len(cases)} model cases, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
