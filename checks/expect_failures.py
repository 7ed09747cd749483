#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s LOG [--fail TEXT]... [--shows TEXT]... -- COMMAND...")
    parser.add_argument("log", help="the command's output goes here")
    parser.add_argument("--fail", action="append", default=[],
                        help="start of a FAIL line that the command must print; none: it must pass")
    parser.add_argument("--shows", action="append", default=[], help="start of another line that it must print")
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command after --")

    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(args.log) as log:
        lines = log.read().splitlines()
    failed = [line[5:] for line in lines if line.startswith("FAIL ")]
    for line in failed:
        print(f"  FAIL {line[:200]}")

    problems = []
    if not args.fail and status != 0:
        problems.append(f"exit status {status}, expected a pass")
    if args.fail and status != 1:
        problems.append(f"exit status {status}, expected 1")
    for wanted in args.fail:
        if not any(line.startswith(wanted) for line in failed):
            problems.append(f"missed: {wanted}")
    others = [line for line in failed if not any(line.startswith(wanted) for wanted in args.fail)]
    problems += [f"unexpected FAIL {line[:120]}" for line in others]
    for wanted in args.shows:
        if not any(line.startswith(wanted) for line in lines):
            problems.append(f"does not show: {wanted}")

    name = args.log.rsplit("/", 1)[-1]
    if problems:
        for problem in problems:
            print(f"{name}: {problem}")
        return 1
    print(f"{name}: {'fails on the expected lines only' if args.fail else 'passes'}, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
