#!/usr/bin/env python3
"""Judge the global route that detailed routing starts from: no overflow on any layer.

The global route stage routes every net once, repairs timing on those routes, and then
updates the routes of the nets that the repair touched. Each route prints a final
congestion table by layer; the last one in the stage's log belongs to the update. Where
the update overflows, every net is routed again in a stage of its own, whose log holds
one table more. Detailed routing reads the last route's guides, so that route's table
must show no overflow, on any layer and in total. The first route's table, and the
update's where a second route follows it, are reported, not judged.
"""

import argparse
import re
import sys
from pathlib import Path

LAYER = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_tables(text):
    # Every final congestion table: rows by layer name, each with its resource, demand,
    # usage and its horizontal, vertical and total overflow
    tables = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" not in line:
            continue
        rows = {}
        for row in lines[index + 1:]:
            if row.startswith("Layer") or set(row.strip()) <= {"-"}:
                if row.strip() == "" and rows:
                    break
                continue
            match = LAYER.match(row.strip())
            if not match:
                break
            rows[match.group(1)] = tuple(int(value) for value in match.group(5, 6, 7))
        if "Total" not in rows:
            raise ValueError(f"line {index + 1}: a congestion table without its Total row")
        tables.append(rows)
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the global route stage's log")
    parser.add_argument("--reroute-log", help="the log of the second route of every net, where one ran")
    options = parser.parse_args()

    try:
        tables = read_tables(Path(options.log).read_text())
        second = read_tables(Path(options.reroute_log).read_text()) if options.reroute_log else None
    except (OSError, ValueError) as error:
        print(f"FAIL  route overflow: {error}")
        return 1
    if len(tables) < 2:
        print(f"FAIL  route overflow: {len(tables)} congestion tables in {options.log}, "
              "expected the first route's and the update's")
        return 1
    if second is not None and len(second) != 1:
        print(f"FAIL  route overflow: {len(second)} congestion tables in {options.reroute_log}, "
              "expected the second route's alone")
        return 1

    first = tables[0]
    print(f"note  first route: overflow {first['Total'][2]} tracks in total "
          f"({first['Total'][0]} horizontal, {first['Total'][1]} vertical at most on one edge)")
    if second is None:
        last, name = tables[-1], "the update's routes"
    else:
        update = tables[-1]
        print(f"note  update: overflow {update['Total'][2]} tracks in total, so every net was routed again")
        last, name = second[-1], "the second route's routes"
    over = {layer: values for layer, values in last.items() if any(values)}
    for layer, values in sorted(over.items()):
        print(f"note  {layer}: {values[0]} / {values[1]} / {values[2]} (horizontal / vertical / total)")
    passed = not over
    print(f"{'PASS' if passed else 'FAIL'}  route overflow: {name} "
          f"{'have none' if passed else 'overflow on ' + ', '.join(sorted(over))} "
          f"({len(last) - 1} layers)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
