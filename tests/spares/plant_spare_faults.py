#!/usr/bin/env python3
"""DEF copies with a spare group removed and a spare input untied"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from check_spares import (REACH, SPARE_NAME, Spares, group_centre, group_shortfall,  # noqa: E402
                          read_def, read_lef, read_liberty)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"error: no {name} section")
    return match


def replace_section(text, name, body):
    match = section(text, name)
    count = len(re.findall(r"^\s*- ", body, re.M))
    return text[:match.start()] + f"{name} {count} ;\n{body}END {name}\n" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final DEF of the frozen block")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files whose ff groups mark the flip-flops")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"planting spare faults in copies of {args.design}")
    sizes, directions = read_lef(args.lef)
    ff_cells = {name for name, cell in read_liberty(args.liberty).items() if cell["ff"]}
    design = read_def(args.design)
    components = design["components"]

    # Find the complete groups
    groups = {}
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    centres = {group: group_centre(members, design, sizes) for group, members in groups.items()
               if not group_shortfall([components[name]["master"] for name in members], ff_cells)}
    centres = {group: centre for group, centre in centres.items() if centre is not None}
    if len(centres) < 2:
        sys.exit(f"error: {len(centres)} complete groups, two or more needed")

    # Choose the group whose loss strands the most flip-flops
    stranded = {group: 0 for group in centres}
    for name, item in components.items():
        if item["master"] not in ff_cells or name.startswith("spare_") or item["at"] is None:
            continue
        x, y = item["at"][0] / design["dbu"], item["at"][1] / design["dbu"]
        nearest = sorted((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())
        if nearest[1][0] > REACH:
            stranded[nearest[0][1]] += 1
    removed = max(sorted(stranded), key=lambda group: stranded[group])
    if not stranded[removed]:
        sys.exit(f"error: no group's loss leaves a flip-flop beyond {REACH:.0f} um")
    prefix = f"spare_{removed}_"
    print(f"planted: group spare_{removed} removed, which leaves {stranded[removed]} flip-flops beyond "
          f"{REACH:.0f} um of every other group")

    # Remove the group's cells and tie net
    text = pathlib.Path(args.design).read_text()
    body = section(text, "COMPONENTS").group(2)
    body, cells = re.subn(rf"^\s*- {prefix}\S+ .*?;[ \t]*\n", "", body, flags=re.M | re.S)
    if cells != len(groups[removed]):
        sys.exit(f"error: {cells} statements removed for the {len(groups[removed])} cells of spare_{removed}")
    removed_text = replace_section(text, "COMPONENTS", body)
    body = section(removed_text, "NETS").group(2)
    body, nets = re.subn(rf"^\s*- spare_{removed}_low\b.*?;[ \t]*\n", "", body, flags=re.M | re.S)
    body = re.sub(rf" \( {prefix}[a-z0-9_]+ \S+ \)", "", body)
    if nets != 1:
        sys.exit(f"error: no net spare_{removed}_low")
    removed_text = replace_section(removed_text, "NETS", body)
    (out / "no_group.def").write_text(removed_text)
    (out / "removed_group.txt").write_text(f"spare_{removed}\n")

    # Take the first input of the first spare off its tie net
    checker = Spares(design, directions)
    first = min(groups)
    spare = next(name for name in sorted(groups[first]) if checker.pins(name, "input"))
    pin = checker.pins(spare, "input")[0]
    net = design["connection"].get((spare, pin))
    if net is None or checker.tie_driven(net):
        sys.exit(f"error: {spare}/{pin} is not on a tie net to begin with")
    body = section(text, "NETS").group(2)
    body, count = re.subn(rf"( - {re.escape(net)} .*?) \( {spare} {pin} \)", r"\1", body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"error: ( {spare} {pin} ) not found in {net}")
    (out / "untied.def").write_text(replace_section(text, "NETS", body))
    (out / "untied_pin.txt").write_text(f"{spare}/{pin}\n")
    print(f"planted: {spare}/{pin} taken off {net}")


if __name__ == "__main__":
    main()
