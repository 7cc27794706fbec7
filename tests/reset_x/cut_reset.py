#!/usr/bin/env python3
"""Netlist copy whose core reset synchronizer never sees rst_n"""

import argparse
import pathlib
import re
import sys

SYNCHRONIZER = "u_core_reset_sync"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find both release flops of the synchronizer
    text = pathlib.Path(args.netlist).read_text()
    flop = re.compile(r"\bDFF\w+\s+\\" + re.escape(SYNCHRONIZER) + r"/release[12]\S*\s*\([^;]*;")
    matches = list(flop.finditer(text))
    if len(matches) != 2:
        sys.exit(f"error: expected 2 release flops in {SYNCHRONIZER}, found {len(matches)}")

    # Tie each asynchronous reset to the tie-high net on its set pin
    # Cutting one flop alone only shortens the reset by a cycle, because the
    # other still holds the chain low, so both are cut.
    pieces = []
    position = 0
    for match in matches:
        statement = match.group(0)
        setn = re.search(r"\.SETN\(\s*([^()]*?)\s*\)", statement)
        resetn = re.search(r"\.RESETN\(\s*([^()]*?)\s*\)", statement)
        if not setn or not resetn:
            sys.exit(f"error: no SETN or RESETN pin on '{statement[:80]}'")
        cut = statement[:resetn.start(1)] + setn.group(1) + statement[resetn.end(1):]
        pieces += [text[position:match.start()], cut]
        position = match.end()
        name = statement.split()[1].lstrip("\\")
        print(f"cut reset: {name} RESETN moved from {resetn.group(1)} to {setn.group(1)}")
    pieces.append(text[position:])

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("".join(pieces))
    print(f"cut reset: written to {args.output}")


if __name__ == "__main__":
    main()
