#!/usr/bin/env python3
"""Scan chain check of a placed or routed DEF, or of a flat netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
RING_CHAIN = 15
CHAIN_CLOCKS = {chain: ("ring_clk" if chain == RING_CHAIN else "clk") for chain in range(CHAIN_COUNT)}
# A flop whose data input reaches a flop of the other clock through this many cells or
# fewer is the first stage of a crossing, as the stitch counts it.
RECEIVER_DEPTH = 4
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name.replace("\\", "")


class Design:
    """Cells, pin directions and nets of one flat block"""

    def __init__(self, lef_paths):
        self.masters = {}
        self.directions = defaultdict(dict)
        self.blocks = set()
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_nets = {}
        for path in lef_paths:
            self.read_lef(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    self.masters[macro] = True
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def connect(self, cell, pin, net):
        """Record one cell pin on a net, as a load or as a driver"""
        master = self.cells[cell]
        direction = self.directions[master].get(pin)
        if direction is None and master in self.blocks:
            # A netlist joins the bits of a macro's bus pin in one connection. Macros end
            # every walk here, so their buses are left out.
            return
        if direction is None:
            raise ValueError(f"{master} has no pin {pin} in the LEF files")
        self.pins[cell][pin] = net
        if direction == "OUTPUT":
            self.drivers[net].append((cell, pin))
        elif direction == "INPUT":
            self.loads[net].append((cell, pin))

    def connect_port(self, port, net, direction):
        self.port_nets[port] = net
        if direction == "INPUT":
            self.drivers[net].append(("PIN", port))
        else:
            self.loads[net].append(("PIN", port))

    def read_def(self, path):
        with open(path) as handle:
            text = handle.read()
        ports = {}
        for section in ("COMPONENTS", "PINS", "NETS"):
            match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
            if not match:
                raise ValueError(f"{path}: no {section} section")
            for statement in match.group(1).split(";"):
                statement = statement.strip()
                if not statement.startswith("-"):
                    continue
                words = statement.split()
                if section == "COMPONENTS":
                    self.cells[plain(words[1])] = words[2]
                elif section == "PINS":
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    if direction is None:
                        raise ValueError(f"{path}: pin {words[1]} has no direction")
                    ports[plain(words[1])] = direction.group(1)
                else:
                    net = plain(words[1])
                    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                    for cell, pin in CONNECTION.findall(head):
                        if cell == "PIN":
                            port = plain(pin)
                            if port not in ports:
                                raise ValueError(f"{path}: net {net} names an unknown pin {port}")
                            self.connect_port(port, net, ports[port])
                        else:
                            if plain(cell) not in self.cells:
                                raise ValueError(f"{path}: net {net} names an unknown component {cell}")
                            self.connect(plain(cell), pin, net)

    def read_verilog(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        if "endmodule" not in text:
            raise ValueError(f"{path}: no endmodule, the netlist is cut short")
        ports = {}
        connections = []
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("module ", "wire ", "endmodule")):
                continue
            declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                direction = "INPUT" if kind == "input" else "OUTPUT"
                if high is None:
                    ports[plain(name)] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{plain(name)}[{index}]"] = direction
                continue
            assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assignment:
                target, source = (plain(name) for name in assignment.groups())
                self.cells[f"assign {target}"] = "assign"
                self.directions["assign"] = {"A": "INPUT", "Y": "OUTPUT"}
                connections.append((f"assign {target}", "A", source))
                connections.append((f"assign {target}", "Y", target))
                continue
            parts = statement.split(" ", 2)
            if len(parts) < 3 or not parts[2].startswith("("):
                raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
            master, name = parts[0], plain(parts[1])
            if master not in self.masters:
                raise ValueError(f"{path}: cell {name} of {master}, which no LEF file has")
            self.cells[name] = master
            for pin, net in VERILOG_PIN.findall(parts[2]):
                if net:
                    connections.append((name, pin, plain(net)))
        for cell, pin, net in connections:
            self.connect(cell, pin, net)
        for port, direction in ports.items():
            self.connect_port(port, port, direction)

    def master(self, cell):
        return self.cells.get(cell, "")

    def is_scan_flop(self, cell):
        return self.master(cell).startswith("SDFH")

    def is_register(self, cell):
        master = self.master(cell)
        return "CLK" in self.directions.get(master, {}) and not master.startswith("ICG") and master not in self.blocks

    def passes(self, cell):
        return re.match(r"(BUF|HB|INV|assign)", self.master(cell)) is not None

    def output_nets(self, cell):
        master = self.master(cell)
        return [net for pin, net in self.pins[cell].items() if self.directions[master].get(pin) == "OUTPUT"]

    def clock_root(self, cell):
        """The clock port behind a register's clock pin, through buffers and clock gates"""
        net = self.pins[cell].get("CLK")
        for _ in range(64):
            if net is None or len(self.drivers[net]) != 1:
                return None
            driver, pin = self.drivers[net][0]
            if driver == "PIN":
                return pin
            master = self.master(driver)
            if master.startswith("ICG"):
                net = self.pins[driver].get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV|assign)", master):
                net = self.pins[driver].get("A")
            else:
                return None
        return None

    def reach(self, net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters"""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads[net]:
                if cell == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                elif pin == "SI" and self.is_scan_flop(cell):
                    found.append(("flop", cell))
                elif self.passes(cell):
                    queue.extend(self.output_nets(cell))
        return found

    def trace(self, chain):
        """The flops of one chain from scan_in to scan_out"""
        net = self.port_nets.get(f"scan_in[{chain}]")
        if net is None:
            raise ValueError(f"chain {chain}: scan_in[{chain}] is not connected")
        members = []
        while True:
            reached = self.reach(net)
            if len(reached) != 1:
                names = ", ".join(name for _, name in reached) or "nothing"
                raise ValueError(f"chain {chain}: net {net} after {len(members)} flops reaches {names}")
            kind, name = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain}: ends at {name}")
                return members
            if name in members:
                raise ValueError(f"chain {chain}: loops back to {name}")
            members.append(name)
            net = self.pins[name].get("QN")
            if net is None:
                raise ValueError(f"chain {chain}: {name} has no QN net")

    def crossing_source(self, cell):
        """A register of another clock within the receiver depth of a flop's data input"""
        own = self.clock_root(cell)
        queue, seen = [(self.pins[cell].get("D"), 0)], set()
        while queue:
            net, depth = queue.pop(0)
            if net is None or depth > RECEIVER_DEPTH or net in seen:
                continue
            seen.add(net)
            for driver, pin in self.drivers[net]:
                if driver == "PIN" or self.master(driver) in self.blocks:
                    continue
                if self.is_register(driver):
                    root = self.clock_root(driver)
                    if root is None:
                        raise ValueError(f"the clock of {driver}, in the data cone of {cell}, leads to no port")
                    if root != own:
                        return driver
                    continue
                master = self.master(driver)
                for input_pin, input_net in self.pins[driver].items():
                    if self.directions[master].get(input_pin) == "INPUT":
                        queue.append((input_net, depth + 1))
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the pin directions")
    args = parser.parse_args()

    failures = []

    def check(passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(text)

    # Read the design
    print(f"scan chains: reading {args.design}")
    design = Design(args.lef)
    try:
        if args.design.endswith(".v"):
            design.read_verilog(args.design)
        else:
            design.read_def(args.design)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  scan chains readable: {error}")
        print("1 failed")
        return 1
    scan_flops = sorted(cell for cell in design.cells if design.is_scan_flop(cell))
    print(f"scan chains: {len(design.cells)} cells, {len(scan_flops)} scan flops")

    # Trace the chains
    chains = {}
    for chain in range(CHAIN_COUNT):
        try:
            chains[chain] = design.trace(chain)
        except ValueError as error:
            check(False, f"chain {chain} runs from scan_in to scan_out ({error})")
    check(len(chains) == CHAIN_COUNT, f"{len(chains)} of {CHAIN_COUNT} chains run from scan_in to scan_out")
    chained = [cell for members in chains.values() for cell in members]
    unchained = sorted(set(scan_flops) - set(chained))
    named = f": {' '.join(unchained[:3])}" if unchained else ""
    check(not unchained and len(chained) == len(set(chained)),
          f"every scan flop on exactly one chain ({len(unchained)} on none{named}, "
          f"{len(chained) - len(set(chained))} on two)")

    # Check the clock of each chain
    for chain, members in sorted(chains.items()):
        roots = defaultdict(list)
        for cell in members:
            roots[design.clock_root(cell)].append(cell)
        expected = CHAIN_CLOCKS[chain]
        strays = [cell for root, cells in roots.items() if root != expected for cell in cells]
        detail = f" ({len(strays)} not, first {strays[0]} on {design.clock_root(strays[0])})" if strays else ""
        check(not strays, f"chain {chain}: {len(members)} flops on {expected}{detail}")

    # Check the balance
    # The core flops are cut into chains of equal count, so two core chains differ by one
    # flop at most, and the ring chain holds every ring flop.
    core = [len(members) for chain, members in chains.items() if chain != RING_CHAIN]
    if core:
        check(max(core) - min(core) <= 1, f"core chains balanced, {min(core)} to {max(core)} flops")
    ring_flops = [cell for cell in scan_flops if design.clock_root(cell) == CHAIN_CLOCKS[RING_CHAIN]]
    if RING_CHAIN in chains:
        check(len(chains[RING_CHAIN]) == len(ring_flops),
              f"chain {RING_CHAIN} holds all {len(ring_flops)} ring flops ({len(chains[RING_CHAIN])} flops)")

    # Check the chain ends
    receivers = 0
    for chain, members in sorted(chains.items()):
        if not members:
            check(False, f"chain {chain} has flops")
            continue
        last = members[-1]
        try:
            source = design.crossing_source(last)
            receivers += sum(1 for cell in members[:-1] if design.crossing_source(cell))
        except ValueError as error:
            check(False, f"chain {chain}: crossings decided ({error})")
            continue
        detail = f", the first stage of a crossing from {source}" if source else ", no crossing receiver"
        check(source is None, f"chain {chain} ends on {last}{detail}")
    print(f"note  {receivers} crossing receivers lie inside the chains")

    print(f"{len(failures)} failed" if failures else "scan chain check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
