#!/usr/bin/env python3
"""Sign-off state of one level."""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", help="the level's sign-off folder")
    parser.add_argument("--expect", action="append", default=[], help="a handed-off file that sign-off read")
    args = parser.parse_args()

    # read the verdict that the sign-off command leaves in its folder
    report_path = os.path.join(args.folder, "report.json")
    if not os.path.isfile(report_path):
        print(f"FAIL handoff: {args.level} has no sign-off run in {args.folder} (no report.json)")
        return 1
    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report.get("verdict", "none")
    print(f"handoff: {args.level} sign-off in {args.folder}: SIGNOFF {verdict}")
    failures = []
    if report.get("name") != args.level:
        failures.append(f"the report is of {report.get('name')}, not {args.level}")
    if verdict != "PASS":
        failures.append(f"the last sign-off run gave SIGNOFF {verdict}, not SIGNOFF PASS")
    if report.get("not_run"):
        failures.append(f"checks not run: {', '.join(map(str, report['not_run']))}")

    # hold every file that the hand-off takes to the one that sign-off read
    # Other inputs, such as the synthesized netlist, may be rebuilt after the run without touching a view.
    inputs = report.get("inputs", {})
    for path in args.expect:
        if path not in inputs:
            failures.append(f"{path} was not read by the sign-off run")
        elif not os.path.isfile(path):
            failures.append(f"{path} is gone since the sign-off run")
        elif digest(path) != inputs[path]:
            failures.append(f"{path} changed since the sign-off run")

    for failure in failures:
        print(f"FAIL handoff: {args.level}: {failure}")
    if failures:
        return 1
    print(f"handoff: {args.level}: {len(args.expect)} layout, view and constraint files match the sign-off run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
