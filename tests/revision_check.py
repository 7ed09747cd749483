import argparse
import sys
from pathlib import Path


def expected_misses(path):
    """Lines of RUN: MESSAGE, each message as the bench prints it after STATUS MISS."""
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        run, separator, message = line.partition(": ")
        if not separator or not message:
            raise SystemExit(f"{path}:{number}: no RUN: MESSAGE on this line")
        misses.setdefault(run, []).append(message)
    if not misses:
        raise SystemExit(f"{path}: no run is listed to fail")
    return misses


def exit_status(log):
    """The simulator's exit status, which the run writes to LOG.status."""
    path = log.with_name(log.name + ".status")
    if not path.exists():
        return None, "no exit status"
    text = path.read_text().strip()
    if not text.isdigit():
        return None, f"exit status '{text}' is not a number"
    return int(text), ""


def verdict(log, expected):
    """Whether the run ended as expected, and what it printed."""
    if not log.exists():
        return False, "no log"
    status, problem = exit_status(log)
    if status is None:
        return False, problem
    if status != 0:
        return False, f"the simulator exited with status {status} (a failed assertion or an error)"
    lines = log.read_text().splitlines()
    last = lines[-1] if lines else ""
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    misses = [line.removeprefix("STATUS MISS ") for line in lines if line.startswith("STATUS MISS ")]
    if not expected:
        if last == "BENCH PASS" and not fails and not misses:
            return True, "BENCH PASS"
        return False, fails[0] if fails else f"ends with '{last}'"
    if last == "BENCH PASS" or not fails:
        return False, f"passes, but must miss {len(expected)} status_error checks"
    if not fails[0].startswith(f"BENCH FAIL {len(expected)} status_error checks missed"):
        return False, f"{fails[0]}, but must miss the {len(expected)} listed status_error checks"
    if misses != expected:
        unexpected = [miss for miss in misses if miss not in expected]
        absent = [miss for miss in expected if miss not in misses]
        return False, f"misses differ from the list: unexpected {unexpected}, absent {absent}"
    return True, f"{len(misses)} status_error misses as listed, first: {misses[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True, help="folder of RUN.log files")
    parser.add_argument("--expected", type=Path, help="status_error misses that each run must report")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    expected = expected_misses(options.expected) if options.expected else {}
    problems = [f"{run}: listed, but the design has no such run" for run in expected if run not in options.runs]
    as_expected = 0
    for run in options.runs:
        good, text = verdict(options.logs / f"{run}.log", expected.get(run, []))
        print(f"{'ok  ' if good else 'MISS'} {run}: {text}")
        if good:
            as_expected += 1
        else:
            problems.append(f"{run}: {text}")

    for problem in problems:
        print("FAIL", problem)
    print(f"{as_expected} runs as expected, {len(problems)} not")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
