#!/usr/bin/env python3
# Splice the metal-only change's routes into its DEF

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def net_entries(text, section="NETS"):
    start = re.search(rf"^{section} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {section}\n", text, re.M)
    if not start or not end:
        raise ValueError(f"no {section} section")
    entries = {}
    for match in ENTRY.finditer(text, start.end(), end.start()):
        entries[match.group(1)] = (match.start(), match.end())
    return entries


def routing(entry):
    # The routing part of a net entry, from '+ ROUTED' to the closing semicolon
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry.rstrip()[:-1].rstrip(), ""
    return entry[:index].rstrip(), entry[index:].rstrip()[:-1].rstrip()


def layers_of(route):
    # Metal layers and vias that a routing part draws on
    metals, vias = set(), set()
    for line in route.splitlines():
        words = line.split()
        if not words:
            continue
        via = re.search(r"\)\s+(\w+)\s*$", line)
        if via and not via.group(1).isdigit():
            vias.add(via.group(1))
        elif words[0] in ("+", "NEW"):
            metals.add(words[2] if words[0] == "+" else words[1])
    return metals, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True, help="the DEF with the change's connections and the old routes")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--metals", nargs="+", required=True, help="metal layers the new routes may use")
    parser.add_argument("--vias", nargs="+", required=True, help="vias the new routes may use")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        connected = Path(options.connected).read_text()
        routed = Path(options.routed).read_text()
        reroute, branch = [], []
        for line in Path(options.changes).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("reroute", "branch"):
                raise ValueError(f"unread line in {options.changes}: {line}")
            (reroute if words[0] == "reroute" else branch).append(words[1])
        old_entries = net_entries(connected)
        new_entries = net_entries(routed)
    except (OSError, ValueError) as error:
        print(f"FAIL  metal splice: {error}")
        return 1

    failures = 0
    replacements = []
    used_metals, used_vias = set(), set()
    for name in reroute + branch:
        if name not in old_entries or name not in new_entries:
            print(f"FAIL  metal splice: net {name} is missing from a DEF")
            failures += 1
            continue
        start, end = old_entries[name]
        head, old_route = routing(connected[start:end])
        new_route = routing(routed[slice(*new_entries[name])])[1]
        metals, vias = layers_of(new_route)
        used_metals |= metals
        used_vias |= vias
        if name in branch:
            if not new_route:
                print(f"FAIL  metal splice: branch of {name} has no route")
                failures += 1
                continue
            addition = new_route.replace("+ ROUTED", "NEW", 1)
            text = f"{head}\n      {old_route}\n      {addition} ;\n" if old_route else f"{head}\n      {new_route} ;\n"
        else:
            text = f"{head}\n      {new_route} ;\n" if new_route else f"{head} ;\n"
        replacements.append((start, end, text))
        print(f"metal splice: {'branch' if name in branch else 'reroute'} {name}, "
              f"{len(new_route.splitlines())} new route statements")

    stray_metals = used_metals - set(options.metals)
    stray_vias = used_vias - set(options.vias)
    if stray_metals or stray_vias:
        print(f"FAIL  metal splice: new routes on {' '.join(sorted(stray_metals | stray_vias))}")
        failures += 1
    if failures:
        print(f"{failures} failed")
        return 1

    pieces = []
    position = 0
    for start, end, text in sorted(replacements):
        pieces.append(connected[position:start])
        pieces.append(text)
        position = end
    pieces.append(connected[position:])
    Path(options.out).write_text("".join(pieces))
    print(f"metal splice: {len(reroute)} nets rerouted, {len(branch)} branched, on "
          f"{' '.join(sorted(used_metals))} and {' '.join(sorted(used_vias))}; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
