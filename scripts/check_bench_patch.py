#!/usr/bin/env python3
"""Bench patch check"""

import argparse
import difflib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parameter", required=True)
    parser.add_argument("--value", required=True)
    parser.add_argument("original")
    parser.add_argument("patched")
    args = parser.parse_args()

    with open(args.original) as handle:
        original = handle.read().splitlines()
    with open(args.patched) as handle:
        patched = handle.read().splitlines()

    # Collect changed lines
    removed = []
    added = []
    for line in difflib.unified_diff(original, patched, lineterm="", n=0):
        if line.startswith(("---", "+++", "@@")):
            continue
        if line.startswith("-"):
            removed.append(line[1:])
        elif line.startswith("+"):
            added.append(line[1:])
    print(f"bench patch: {len(removed)} line(s) removed, {len(added)} added")

    # Expect the parameter's own line alone
    pattern = re.compile(rf"^\s*parameter\s+int\s+{re.escape(args.parameter)}\s*=\s*(\w+)\s*,?\s*$")
    failures = []
    if len(removed) != 1 or len(added) != 1:
        failures.append("the patch must change exactly one line")
    else:
        old = pattern.match(removed[0])
        new = pattern.match(added[0])
        if not old or not new:
            failures.append(f"the changed line is not the {args.parameter} parameter: {added[0].strip()}")
        elif new.group(1) != args.value:
            failures.append(f"{args.parameter} is {new.group(1)}, expected {args.value}")
        elif removed[0].replace(old.group(1), new.group(1)) != added[0]:
            failures.append("the line changes beyond its value")

    for failure in failures:
        print(f"FAIL  bench-patch: {failure}")
    if failures:
        return 1
    print(f"PASS  bench-patch: {args.parameter} = {args.value} is the only change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
