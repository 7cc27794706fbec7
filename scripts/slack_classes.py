#!/usr/bin/env python3
"""Slack classes from sign-off reports"""

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Check classes in table order
# The slack rows of sta.tsv give every class but the last two. They list each timed
# endpoint with its worst slack on each side and the timer's name for the check. A setup
# or hold row that ends on the enable pin of a clock gate counts as clock gating, beside
# the timer's own gating checks, and output ports keep classes of their own. Pulse width
# comes from the width rows that sign-off derives itself, because the timer's
# min_pulse_width.rpt is empty for these clocks, and the minimum period from min_period.rpt.
CLASSES = (
    ("setup", "max", {"setup", "latch setup"}),
    ("output setup", "max", {"output setup"}),
    ("hold", "min", {"hold", "latch hold"}),
    ("output hold", "min", {"output hold"}),
    ("recovery", "max", {"recovery"}),
    ("removal", "min", {"removal"}),
    ("clock gating setup", "max", {"clock gating setup"}),
    ("clock gating hold", "min", {"clock gating hold"}),
    ("pulse width", None, set()),
    ("minimum period", None, set()),
)
ROLES = {role: (name, side) for name, side, roles in CLASSES for role in roles}
GATED = {"setup": "clock gating setup", "latch setup": "clock gating setup",
         "hold": "clock gating hold", "latch hold": "clock gating hold"}

# Row kinds that sign-off's timing script writes to sta.tsv
KNOWN_ROWS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded",
              "macro_pin", "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference",
              "register", "sdc", "sink", "slack", "unannotated", "warning", "width", "worst"}

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
PERIOD_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\((MET|VIOLATED)\)$")
PERIOD_HEADER = re.compile(r"^(Min|Pin\s+Period\s+Period\s+Slack|-+)$")


class ReportError(Exception):
    pass


def nanoseconds(text, where):
    try:
        value = Decimal(text)
    except ArithmeticError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def keep_worst(worst, name, slack, endpoint):
    if name not in worst or slack < worst[name][0]:
        worst[name] = (slack, endpoint)


def read_log(path):
    # Take the run as complete only when the timer's script reached its end
    if not path.is_file():
        raise ReportError(f"no {path}")
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("Error")]
    if errors:
        raise ReportError(f"{path}: {errors[0]}")
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise ReportError(f"{path} does not end with SCRIPT FINISHED")


def read_table(path):
    if not path.is_file():
        raise ReportError(f"no {path}")
    rows = []
    cells = {}
    arcs = []
    ends = 0
    worst_side = {}
    last_kind = None
    with path.open(errors="replace") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind not in KNOWN_ROWS:
                raise ReportError(f"{where}: unknown row kind '{kind}'")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not fields[5]:
                    raise ReportError(f"{where}: cannot parse slack row '{' '.join(fields)}'")
                rows.append((fields[1], fields[2], nanoseconds(fields[4], where), fields[5]))
            elif kind == "width":
                if len(fields) != 3 or not fields[2]:
                    raise ReportError(f"{where}: cannot parse width row '{' '.join(fields)}'")
                rows.append((None, "width", nanoseconds(fields[1], where), fields[2]))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min") or fields[1] in worst_side:
                    raise ReportError(f"{where}: cannot parse worst row '{' '.join(fields)}'")
                worst_side[fields[1]] = nanoseconds(fields[2], where)
            elif kind == "cell":
                if len(fields) < 4:
                    raise ReportError(f"{where}: cannot parse cell row '{' '.join(fields[:3])}'")
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif kind == "cell_arc":
                if len(fields) != 6:
                    raise ReportError(f"{where}: cannot parse cell arc row '{' '.join(fields)}'")
                arcs.append(fields[1:5])
            elif kind == "end":
                ends += 1
            last_kind = kind
    if ends != 1 or last_kind != "end":
        raise ReportError(f"{path} does not close with its end row")
    if set(worst_side) != {"max", "min"}:
        missing = " or ".join(sorted({"max", "min"} - set(worst_side)))
        raise ReportError(f"{path} has no worst row for {missing}")
    return rows, cells, arcs, worst_side


def gate_enables(arcs):
    # Pins of a clock gate's enable, named by cell: checked against a clock pin that
    # also drives an output of the same cell through a combinational arc
    passing = {(cell, source) for cell, role, source, _ in arcs if role == "combinational"}
    return {(cell, target) for cell, role, source, target in arcs
            if role in ("setup", "hold") and (cell, source) in passing}


def read_period(path):
    # The timer writes nothing here when no clocked pin has a period check
    if not path.is_file():
        raise ReportError(f"no {path}")
    worst = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if not line or PERIOD_HEADER.match(line):
            continue
        match = PERIOD_ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        keep_worst(worst, "minimum period", nanoseconds(match.group(4), f"{path}:{number}"), match.group(1))
    return worst


def read_corner(folder):
    read_log(folder / "sta.log")
    rows, cells, arcs, worst_side = read_table(folder / "sta.tsv")
    enables = gate_enables(arcs)

    # Sort the rows into classes
    worst = {}
    side_worst = {}
    for side, role, slack, endpoint in rows:
        if role == "width":
            keep_worst(worst, "pulse width", slack, endpoint)
            continue
        if role not in ROLES:
            raise ReportError(f"{folder / 'sta.tsv'}: check role '{role}' at {endpoint} belongs to no class")
        name, expected = ROLES[role]
        if side != expected:
            raise ReportError(f"{folder / 'sta.tsv'}: check role '{role}' on the {side} side at {endpoint}")
        instance, _, pin = endpoint.rpartition("/")
        if role in GATED and (cells.get(instance), pin) in enables:
            name = GATED[role]
        keep_worst(worst, name, slack, endpoint)
        keep_worst(side_worst, side, slack, endpoint)

    # Compare with the timer's own worst slack of each side
    for side, value in worst_side.items():
        if side not in side_worst or side_worst[side][0] != value:
            found = f"{side_worst[side][0]} ns" if side in side_worst else "nothing"
            raise ReportError(f"{folder / 'sta.tsv'}: the worst {side} row says {value} ns, "
                              f"the slack rows {found}")

    worst.update(read_period(folder / "min_period.rpt"))
    return worst


def picoseconds(value):
    return f"{(value * 1000).quantize(Decimal('0.1'), rounding=ROUND_HALF_UP):+}"


def shorten(places):
    # Name a whole mode, or every mode, in one word
    if len(places) == len(MODES) * len(CORNERS):
        return "every mode and corner"
    words = []
    for mode in MODES:
        mine = [place for place in places if place.startswith(mode + " ")]
        if len(mine) == len(CORNERS):
            words.append(f"{mode}, all corners")
        else:
            words += mine
    return ", ".join(words)


def level_table(level, results):
    places = [(mode, corner) for mode in MODES for corner in CORNERS]
    header = ", ".join(f'"{mode} {corner}"' for mode, corner in places)
    lines = [f".. csv-table:: Worst slack by check, {level} (ps)", f'   :header: "Check", {header}',
             "   :widths: 22" + " 13" * len(places), ""]
    absent = {}
    endpoints = []
    for name, _, _ in CLASSES:
        cells = []
        found = {}
        for mode, corner in places:
            worst = results[mode, corner]
            if name in worst:
                slack, endpoint = worst[name]
                cells.append(picoseconds(slack))
                found.setdefault(endpoint, []).append(f"{mode} {corner}")
            else:
                value = "not reported" if name == "minimum period" else "no paths"
                cells.append(value)
                absent.setdefault((name, value), []).append(f"{mode} {corner}")
        lines.append(f'   "{name}", ' + ", ".join(f'"{cell}"' for cell in cells))
        if found:
            endpoints.append(f"* {name}: " + ", ".join(
                f"``{endpoint}`` ({shorten(where)})" for endpoint, where in found.items()))
    lines += ["", f"Endpoints of the worst paths, {level}:", ""] + endpoints + [""]

    # Say what each empty entry rests on
    everywhere = len(places)
    for (name, value), where_list in absent.items():
        where = "in every mode and corner" if len(where_list) == everywhere else "in " + ", ".join(where_list)
        if value == "no paths":
            lines += [f"The {name} check shows no paths {where}, because sta.tsv, which runs to its end row, "
                      "lists no slack row of that class.", ""]
        else:
            lines += [f"The {name} check is not reported {where}, because min_period.rpt is empty there.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", type=Path, help="sign-off output folder of a level")
    options = parser.parse_args()

    failures = []
    tables = []
    for folder in options.levels:
        level = folder.resolve().name
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                print(f"slack classes: reading {folder}/timing/{mode}/{corner}", file=sys.stderr, flush=True)
                try:
                    results[mode, corner] = read_corner(folder / "timing" / mode / corner)
                except (OSError, ReportError) as error:
                    failures.append(f"FAIL  slack classes {level} {mode} {corner}: {error}")
        if len(results) == len(MODES) * len(CORNERS):
            tables += level_table(level, results)

    if failures:
        print("\n".join(failures))
        print(f"{len(failures)} failed")
        return 1
    print("\n".join(tables).rstrip())
    names = ", ".join(folder.resolve().name for folder in options.levels)
    print(f"slack classes: tables of {names}, {len(MODES) * len(CORNERS)} modes and corners each", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
