#!/usr/bin/env python3
"""Copy a netlist without its scan_out port, for the equivalence check."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body = text[header_end:]
    body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
    with open(target, "w") as handle:
        handle.write(header + body)
    print(f"wrote {target} without scan_out")


if __name__ == "__main__":
    main()
