#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist."""

import gzip
import re
import sys
from collections import Counter


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_instances(path):
    counts = Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] += 1
    return counts


def main():
    netlist, libs = sys.argv[1], sys.argv[2:]
    areas = read_areas(libs)
    counts = read_instances(netlist)
    groups = Counter()
    group_area = Counter()
    flavors = Counter()
    for master, count in counts.items():
        if master not in areas:
            group = "macro"
        elif re.match(r"(BUF|HB)", master):
            group = "buffer"
        elif master.startswith("TIE"):
            group = "tie"
        elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
            group = "sequential"
        else:
            group = "logic"
        groups[group] += count
        group_area[group] += count * areas.get(master, 0.0)
        flavor = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if flavor:
            flavors[flavor.group(1)] += count
    cells = groups["logic"] + groups["sequential"]
    standard = sum(group_area[group] for group in ("logic", "sequential", "buffer", "tie"))
    flops = sum(count for master, count in counts.items() if re.match(r"(DFF|SDF)", master))
    total = sum(flavors.values())
    print(f"cells without buffers and ties {cells}")
    print(f"flip-flops {flops}")
    print(f"buffers {groups['buffer']}, ties {groups['tie']}, macros {groups['macro']}")
    print(f"standard-cell area {standard:.1f} um2")
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavors[flavor] / total if total else 0.0
        print(f"{name} {flavors[flavor]} cells, {share:.1f}%")


if __name__ == "__main__":
    main()
