#!/usr/bin/env python3
"""Holds a written mode SDC to what chip integration can read: no helper script, read back in plain sta."""
import argparse
import os
import re
import subprocess
import sys

failures = []

HELPER_WORDS = ("sdc.tcl", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of one corner, separated by spaces")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default="flow/handoff/read_back.tcl")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    with open(args.sdc) as sdc:
        lines = sdc.read().splitlines()
    sources = [line for line in lines if re.match(r"\s*source\b", line)]
    helper = [line for line in lines if not line.lstrip().startswith("#") and any(w in line for w in HELPER_WORDS)]
    named = [line for line in lines if " -library " in line]
    check(not sources, f"no source command ({len(sources)} found)")
    check(not helper, f"no call of the sign-off helper ({len(helper)} lines)")
    check(not named, f"no command names a corner's library ({len(named)} lines)")

    environment = dict(os.environ, LIBS=args.libs, NETLIST=args.netlist, DESIGN=args.design, SDC=args.sdc)
    try:
        result = subprocess.run([args.sta, "-no_init", "-exit", args.script], env=environment,
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"plain sta reads the SDC back ({error})")
        return 1
    with open(args.log, "w") as log:
        log.write(result.stdout + result.stderr)
    output = (result.stdout + result.stderr).splitlines()
    marker = [index for index, line in enumerate(output) if line.startswith("reading ")]
    after = output[marker[0] + 1:] if marker else []
    complaints = [line for line in after if re.match(r"\s*(Error|Warning)\b", line)]
    clocks = [line.split()[1:] for line in after if line.startswith("clocks ")]
    check(result.returncode == 0 and bool(marker) and bool(clocks),
          f"plain sta reads the SDC back (exit {result.returncode}, log {args.log})")
    check(not complaints, f"no error or warning while it reads ({len(complaints)}"
          + (f", first: {complaints[0].strip()[:100]})" if complaints else ")"))
    check(bool(clocks) and clocks[0] == sorted(args.clocks),
          f"clocks {' '.join(sorted(args.clocks))} ({' '.join(clocks[0]) if clocks else 'none read'})")

    print(f"{len(failures)} failed" if failures else "SDC check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
