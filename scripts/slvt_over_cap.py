#!/usr/bin/env python3
"""SLVT above the cap."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+_ASAP7_75t)_(L|R|SL)(\s)", re.M)
NOT_COUNTED = re.compile(r"(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--share", type=float, default=0.26)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.def_path).read()
    counted = [match for match in COMPONENT.finditer(text) if not NOT_COUNTED.match(match.group(2))]
    slvt = sum(match.group(3) == "SL" for match in counted)
    wanted = int(options.share * len(counted)) + 1
    if not counted or slvt >= wanted:
        print(f"FAIL  {options.def_path}: {slvt} of {len(counted)} cells SLVT already, nothing to turn")
        return 1

    # Turn LVT and RVT cells SLVT in DEF order
    left = wanted - slvt

    def turn(match):
        nonlocal left
        if left == 0 or match.group(3) == "SL" or NOT_COUNTED.match(match.group(2)):
            return match.group(0)
        left -= 1
        return match.group(1) + match.group(2) + "_SL" + match.group(4)

    text = COMPONENT.sub(turn, text)
    open(options.out, "w").write(text)
    print(f"{wanted - slvt} of {len(counted)} cells turned SLVT, {wanted} SLVT in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
