#!/usr/bin/env python3
# ECO cone extraction

import argparse
import re
import sys
from pathlib import Path

FLOP_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def read_pin_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    # A flat netlist: one module of cell instances with named connections. A bus pin
    # takes a concatenation, most significant bit first.
    text = Path(path).read_text()
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])*|\d+'[bhd][0-9a-fA-F_xz]+|[(){},.;]")
    words = [item.lstrip("\\") if item.startswith("\\") else item for item in token.findall(text)]
    cells = {}
    index = 0
    while index < len(words):
        if words[index] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1
            continue
        if index + 2 < len(words) and words[index + 2] == "(" and words[index + 1] not in "(){},.;":
            master, name = words[index], words[index + 1]
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    index += 3
                    nets = []
                    while words[index] != ")":
                        if words[index] not in "{},":
                            nets.append(words[index])
                        index += 1
                    index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                else:
                    index += 1
            index += 2
            cells[name] = (master, pins)
            continue
        index += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep", required=True, help="regular expression of the kept nets where the cone starts")
    parser.add_argument("--ends", nargs="+", required=True, help="regular expressions of INSTANCE/PIN where the cone ends")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_pin_directions(options.lef)
    cells = read_netlist(options.netlist)
    print(f"read {len(cells)} cells from {options.netlist}")

    # Drivers of every net
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            print(f"FAIL  no LEF for {master} ({name})")
            return 1
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    # Find the ends
    keep = re.compile(options.keep)
    end_patterns = [re.compile(item) for item in options.ends]
    ends = []
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT" and any(p.fullmatch(f"{name}/{pin}") for p in end_patterns):
                ends.append((name, pin, net))
    if not ends:
        print("FAIL  no end pin matches")
        return 1
    print(f"{len(ends)} end pins")

    # Walk back from the ends to kept nets, registers, macros and ports
    cone = {}
    starts = {}
    queue = [net for _, _, net in ends]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if keep.fullmatch(net):
            starts[net] = ("kept", net)
            continue
        if net not in driver:
            print(f"FAIL  net {net} has no driver in the netlist (a port or a constant)")
            return 1
        name, pin = driver[net]
        master = cells[name][0]
        if FLOP_PATTERN.match(master) or master.startswith("fake"):
            starts[net] = ("register", f"{name}/{pin}")
            continue
        cone[name] = cells[name]
        for in_pin, in_net in cells[name][1].items():
            if directions[master].get(in_pin) == "INPUT":
                queue.append(in_net)
    print(f"cone: {len(cone)} cells, {len(starts)} start nets "
          f"({sum(1 for kind, _ in starts.values() if kind == 'kept')} kept, "
          f"{sum(1 for kind, _ in starts.values() if kind == 'register')} register outputs)")

    # Write the table
    # cell NAME MASTER PIN=NET ...; start NET kept|register WHERE; end INSTANCE PIN NET
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cone.py from {options.netlist}\n")
        for net, (kind, where) in sorted(starts.items()):
            handle.write(f"start {net} {kind} {where}\n")
        for name, (master, pins) in sorted(cone.items()):
            handle.write(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        for name, pin, net in sorted(ends):
            handle.write(f"end {name} {pin} {net}\n")
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
