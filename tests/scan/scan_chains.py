#!/usr/bin/env python3
"""Scan chain trace of a flat netlist"""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
CLOCK_PORTS = ("clk", "ring_clk")
DOMAIN_CLOCKS = {"core": "clk", "ring": "ring_clk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, pins and nets of one flat module"""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        if "endmodule" not in text:
            raise ValueError(f"{path}: no endmodule, the netlist is cut short")

        # Read every statement of the module body
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("module ", "input ", "output ", "wire ", "endmodule")):
                continue
            match = ASSIGN.match(statement)
            if match:
                target, source = (plain(name) for name in match.groups())
                self.aliases[source].append(target)
                self.driver[target] = ("assign", source)
                continue
            parts = statement.split(" ", 2)
            if len(parts) < 3 or not parts[2].startswith("("):
                raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, body = parts[0], plain(parts[1]), parts[2]
            self.cells[name] = master
            connections = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def is_scan_flop(self, name):
        return self.cells[name].startswith("SDFH")

    def clock_root(self, name):
        """The clock port behind a flop's CLK pin"""
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "assign":
                net = pin
                continue
            master = self.cells[cell]
            if master.startswith("ICG"):
                net = self.pins[cell]["CLK"]
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = self.pins[cell]["A"]
            else:
                return None
        return None

    def fan_out(self, net):
        """Scan inputs and scan_out ports reached through buffers and inverters"""
        reached = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            # A port is reached through an assign or as the output net of a port buffer
            if net.startswith("scan_out["):
                reached.append(("port", net, inversions))
                continue
            for target in self.aliases.get(net, []):
                queue.append((target, inversions))
            for cell, pin in self.sinks.get(net, []):
                master = self.cells[cell]
                if pin == "SI" and self.is_scan_flop(cell):
                    reached.append(("flop", cell, inversions))
                elif pin == "A" and master.startswith(("BUF", "HB")):
                    queue.append((self.pins[cell]["Y"], inversions))
                elif pin == "A" and master.startswith("INV"):
                    queue.append((self.pins[cell]["Y"], inversions + 1))
        return reached


def trace(netlist, chain):
    """Follow one chain from scan_in to scan_out"""
    net = f"scan_in[{chain}]"
    members = []
    inverters = 0
    while True:
        reached = netlist.fan_out(net)
        if len(reached) != 1:
            names = ", ".join(name for _, name, _ in reached) or "nothing"
            raise ValueError(f"chain {chain}: net {net} after {len(members)} flops reaches {names}")
        kind, name, inversions = reached[0]
        inverters += inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            break
        if name in members:
            raise ValueError(f"chain {chain}: loops back to {name}")
        members.append(name)
        net = netlist.pins[name]["QN"]
    clocks = {netlist.clock_root(name) for name in members}
    if len(clocks) != 1 or None in clocks:
        raise ValueError(f"chain {chain}: flops clocked by {sorted(str(clock) for clock in clocks)}")
    return {
        "chain": chain,
        "clock": clocks.pop(),
        "members": members,
        "inverters": inverters,
        "inversions": len(members) + inverters,
    }


def read_report(path):
    """The flow's chain record: chain, domain, length, first and last flop"""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}: cannot read line '{line}'")
        rows[int(fields[0])] = {
            "clock": DOMAIN_CLOCKS[fields[1]],
            "length": int(fields[2]),
            "first": fields[3],
            "last": fields[4],
        }
    return rows


def compare(chains, report):
    problems = []
    if sorted(report) != [chain["chain"] for chain in chains]:
        problems.append(f"report lists chains {sorted(report)}")
    for chain in chains:
        row = report.get(chain["chain"])
        if row is None:
            continue
        found = {
            "clock": chain["clock"],
            "length": len(chain["members"]),
            "first": chain["members"][0],
            "last": chain["members"][-1],
        }
        for key, value in row.items():
            if found[key] != value:
                problems.append(f"chain {chain['chain']}: {key} is {found[key]} in the netlist, {value} in the report")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain table for the testbench")
    parser.add_argument("--report", help="the flow's scan_chains.rpt to compare with")
    args = parser.parse_args()

    # Read the netlist and follow each chain
    print(f"scan chains: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        chains = [trace(netlist, chain) for chain in range(CHAIN_COUNT)]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  scan chain trace: {error}")
        return 1

    # Check that every scan flop sits on a chain
    chained = {name for chain in chains for name in chain["members"]}
    unchained = sorted(name for name in netlist.cells if netlist.is_scan_flop(name) and name not in chained)
    for name in unchained[:10]:
        print(f"FAIL  scan flop {name} is on no chain")
    if unchained:
        print(f"FAIL  {len(unchained)} scan flops are on no chain")
        return 1

    # Compare with the record of the stitch
    if args.report:
        try:
            problems = compare(chains, read_report(args.report))
        except (OSError, ValueError, KeyError) as error:
            problems = [f"report: {error}"]
        for problem in problems:
            print(f"FAIL  {problem}")
        if problems:
            return 1
        print(f"scan chains: lengths, ends and clocks agree with {args.report}")

    # Write the table the testbench reads
    print("chain clock     length inverters inversions")
    lines = []
    for chain in chains:
        length = len(chain["members"])
        print(f"{chain['chain']:5} {chain['clock']:9} {length:6} {chain['inverters']:9} {chain['inversions']:10}")
        lines.append(f"{chain['chain']} {CLOCK_PORTS.index(chain['clock'])} {length} {chain['inversions'] % 2}\n")
    pathlib.Path(args.output).write_text("".join(lines))
    print(f"scan chains: {len(chains)} traced through all {len(chained)} scan flops, table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
