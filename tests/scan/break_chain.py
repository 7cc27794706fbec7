#!/usr/bin/env python3
"""Netlist copy with one scan stage bypassed"""

import argparse
import pathlib
import re
import sys

from scan_chains import Netlist, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--stage", type=int, default=300, help="flop to bypass, counted from scan_in")
    args = parser.parse_args()

    # Find the stage and the one after it
    netlist = Netlist(args.netlist)
    members = trace(netlist, args.chain)["members"]
    if not 0 <= args.stage < len(members) - 1:
        sys.exit(f"error: chain {args.chain} has {len(members)} flops, stage {args.stage} has no successor")
    bypassed = members[args.stage]
    follower = members[args.stage + 1]
    source = netlist.pins[bypassed]["SI"]

    # Feed the follower from the bypassed flop's own scan input
    # Escaped names end at a blank, so the net is written escaped where it needs it.
    text = pathlib.Path(args.netlist).read_text()
    statement = re.compile(r"(\\?" + re.escape(follower) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    net = source if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", source) else f"\\{source} "
    text, count = statement.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"error: no SI connection found on {follower}")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)

    print(f"broken chain: chain {args.chain} of {len(members)} flops, stage {args.stage} ({bypassed}) bypassed")
    print(f"broken chain: {follower} now shifts from {source}")
    print(f"broken chain: written to {args.output}")


if __name__ == "__main__":
    main()
