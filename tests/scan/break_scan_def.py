#!/usr/bin/env python3
"""DEF copy with two scan chains broken"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from check_scan_chains import CHAIN_COUNT, CONNECTION, RING_CHAIN, Design, plain  # noqa: E402


def scan_input_net(design, cell):
    return design.pins[cell]["SI"]


def port_path_load(design, net, chain):
    """The load on a net that leads on to the chain's scan output port"""
    for cell, pin in design.loads[net]:
        if cell == "PIN" and pin == f"scan_out[{chain}]":
            return cell, pin
        if cell != "PIN" and design.passes(cell):
            for output in design.output_nets(cell):
                if ("port", f"scan_out[{chain}]") in design.reach(output):
                    return cell, pin
    raise ValueError(f"chain {chain}: no load of {net} leads to scan_out[{chain}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="an intact DEF")
    parser.add_argument("output", help="the broken DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect", required=True, help="file for the FAIL lines that the check must print")
    args = parser.parse_args()

    design = Design(args.lef)
    design.read_def(args.design)
    chains = {chain: design.trace(chain) for chain in range(CHAIN_COUNT)}
    moves = []

    # Move a crossing receiver to the end of its chain
    # Its follower takes its scan input net, it takes the old last flop's QN, and the
    # path to the scan output port moves onto its own QN.
    for chain, members in sorted(chains.items()):
        picks = [index for index, cell in enumerate(members[:-2]) if design.crossing_source(cell)]
        if picks:
            break
    else:
        sys.exit("error: no chain holds a crossing receiver ahead of its last two flops")
    receiver_chain, index = chain, picks[0]
    receiver = members[index]
    follower, last = members[index + 1], members[-1]
    port_load = port_path_load(design, design.pins[last]["QN"], chain)
    moves += [
        (follower, "SI", scan_input_net(design, follower), scan_input_net(design, receiver)),
        (receiver, "SI", scan_input_net(design, receiver), design.pins[last]["QN"]),
        (*port_load, design.pins[last]["QN"], design.pins[receiver]["QN"]),
    ]
    source = design.crossing_source(receiver)
    print(f"broken scan: chain {chain} now ends on {receiver}, which receives from {source}")

    # Move a ring flop into the longest core chain
    ring = chains[RING_CHAIN]
    stray, stray_follower = ring[1], ring[2]
    core_chain = max((chain for chain in chains if chain not in (RING_CHAIN, receiver_chain)),
                     key=lambda chain: len(chains[chain]))
    host, host_follower = chains[core_chain][1], chains[core_chain][2]
    moves += [
        (stray_follower, "SI", scan_input_net(design, stray_follower), scan_input_net(design, stray)),
        (stray, "SI", scan_input_net(design, stray), scan_input_net(design, host_follower)),
        (host_follower, "SI", scan_input_net(design, host_follower), design.pins[stray]["QN"]),
    ]
    print(f"broken scan: ring flop {stray} now follows {host} in chain {core_chain}")

    # Edit the connections of the nets
    text = pathlib.Path(args.design).read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    statements = match.group(1).split(";")
    index_of = {}
    for number, statement in enumerate(statements):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            index_of[plain(words[1])] = number
    for cell, pin, old, new in moves:
        number = index_of[old]
        head = re.split(r"\s\+\s", statements[number], maxsplit=1)[0]
        found = [item for item in CONNECTION.finditer(head) if plain(item.group(1)) == cell and item.group(2) == pin]
        if len(found) != 1:
            sys.exit(f"error: {cell} {pin} is not on net {old}")
        item = found[0]
        statements[number] = statements[number][:item.start()] + statements[number][item.end():]
        target = index_of[new]
        name = re.match(r"\s*-\s+\S+", statements[target])
        statements[target] = (statements[target][:name.end()] + f" {item.group(0)}"
                              + statements[target][name.end():])
    text = text[:match.start(1)] + ";".join(statements) + text[match.end(1):]
    pathlib.Path(args.output).write_text(text)
    print(f"broken scan: {len(moves)} connections moved, written to {args.output}")

    # List the failures that the check must report
    lengths = [len(members) + (chain == core_chain) for chain, members in chains.items() if chain != RING_CHAIN]
    lines = [
        rf"^FAIL  chain {receiver_chain} ends on {re.escape(receiver)}, the first stage of a crossing",
        rf"^FAIL  chain {core_chain}: {len(chains[core_chain]) + 1} flops on clk \(1 not, first {re.escape(stray)} on ring_clk\)",
        rf"^FAIL  chain {RING_CHAIN} holds all {len(ring)} ring flops \({len(ring) - 1} flops\)",
        r"^[0-9]+ failed$",
    ]
    if max(lengths) - min(lengths) > 1:
        lines.insert(2, r"^FAIL  core chains balanced")
    pathlib.Path(args.expect).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
