#!/usr/bin/env python3
"""Excerpt of sign-off reports for a run record: each check's verdict line and
notes, then the figures, in the order and form that the sign-off run prints."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True, help="first lines of the excerpt")
    parser.add_argument("--items", nargs="*", default=[], help="checks whose items are printed too")
    parser.add_argument("reports", nargs="+", help="report.json of each level, with the command that ran it after a =")
    args = parser.parse_args()

    print(args.title.replace("\\n", "\n"))
    for entry in args.reports:
        path, _, command = entry.partition("=")
        report = json.load(open(path))
        print()
        print(command or report["name"])
        print()
        checks = report["checks"]
        for name, check in sorted(checks.items(), key=lambda item: item[1].get("seconds") or 0):
            status = check["status"].upper()
            items = check.get("items", [])
            notes = list(check.get("notes", []))
            if status == "N/A":
                print(f"N/A   {name:<12} {notes.pop(0) if notes else ''}")
            else:
                passed = sum(1 for item in items if item["status"] == "pass")
                print(f"{status:<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
            if name in args.items or status not in ("PASS", "N/A"):
                for item in items:
                    print(f"        {item['status']} {item['name']}: {item['text']}")
                for figure, value in check.get("figures", {}).items():
                    print(f"        figure {figure} = {value['value']}")
            for note in notes:
                print(f"        note: {note}")
        figures = report.get("figures", {})
        print("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))
        print(f"SIGNOFF {report['verdict'].upper()} {report['name']}")


if __name__ == "__main__":
    main()
