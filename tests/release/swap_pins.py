#!/usr/bin/env python3
"""Abstract and DEF copies with two pins' places exchanged"""

import argparse
import pathlib
import re
import sys

# Place of one pin, as the rectangle of its abstract port and the point of its DEF pin
ABSTRACT_PLACE = r"(\n  PIN {name}\n(?:(?!  END {name}\n).)*?RECT\s+)([-0-9. ]+?)(\s*;)"
DEF_PLACE = r"(\n\s*- {name} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \))"


def swap(path, output, pattern, names):
    text = pathlib.Path(path).read_text()
    matches = [list(re.finditer(pattern.format(name=re.escape(name)), text, re.S)) for name in names]
    for name, found in zip(names, matches):
        if len(found) != 1:
            sys.exit(f"error: {path} has {len(found)} places of pin {name}, not one")
    first, second = (found[0] for found in matches)
    if first.start(2) > second.start(2):
        first, second = second, first
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
            + text[second.end(2):])
    pathlib.Path(output).write_text(text)
    print(f"swapped pins: {names[0]} and {names[1]} exchange {first.group(2)} and {second.group(2)} in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", nargs=2, metavar=("LEF", "COPY"), required=True)
    parser.add_argument("--def", dest="def_path", nargs=2, metavar=("DEF", "COPY"), required=True)
    parser.add_argument("names", nargs=2, help="the two pins")
    args = parser.parse_args()

    swap(*args.abstract, ABSTRACT_PLACE, args.names)
    swap(*args.def_path, DEF_PLACE, args.names)


if __name__ == "__main__":
    main()
