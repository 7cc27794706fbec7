#!/usr/bin/env python3
"""Report how far each port's arcs moved between two versions' timing models.

For one mode and corner, every timing table of the older model is compared with the
same table of the newer one, and the largest change is reported for each port (bus
bits together). Tables that only one model has are listed: the model writer groups
an output's arcs by the paths behind it, so a changed path can add or drop a table.
An unreadable model, or two models without a table in common, fail the report.
Moves are reported, not judged.
"""

import argparse
import re
import sys

from compare_models import read_model


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the older version's model")
    parser.add_argument("--new", required=True, help="the newer version's model")
    parser.add_argument("--show-ps", type=float, default=1.0, help="list ports that moved more than this")
    options = parser.parse_args()

    try:
        old, _ = read_model(options.old)
        new, _ = read_model(options.new)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  model moves: {error}")
        return 1

    only = sorted(old.keys() ^ new.keys())
    moves = {}
    for key in sorted(old.keys() & new.keys()):
        if len(old[key]) != len(new[key]):
            only.append(key)
            continue
        largest = max((abs(first - second) for first, second in zip(old[key], new[key])), default=0.0)
        port = port_name(key[0])
        if largest >= moves.get(port, (-1.0, None))[0]:
            moves[port] = (largest, key)
    if not moves:
        print("FAIL  model moves: the two models have no table in common")
        return 1

    shown = sorted(((value, port, key) for port, (value, key) in moves.items() if value > options.show_ps),
                   reverse=True)
    largest = max(value for value, _ in moves.values())
    print(f"model moves: {len(moves)} ports, largest move {largest:.1f} ps, "
          f"{len(shown)} ports over {options.show_ps} ps, {len(only)} tables in one model only")
    for value, port, key in shown:
        print(f"moved  {port}: {value:.1f} ps ({key[1]} {key[2]} {key[4]})")
    for key in only:
        side = "old" if key in old else "new"
        print(f"only   {side} model: {'/'.join(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
