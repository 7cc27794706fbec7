#!/usr/bin/env python3
"""Spare cell check of a final DEF"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

# Every flip-flop must lie this close to a complete group (Manhattan, um, from the
# flop's origin to the group's centre)
REACH = 30.0
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9_]+)$")
TIE_MASTER = re.compile(r"TIE(LO|HI)x")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DETAIL_LIMIT = 8
VERSIONS = {"frozen": "the frozen block", "eco": "the late change", "metal": "the metal-only change"}

# Content of a complete group, by master
GROUP_CONTENT = (
    ("NAND2", re.compile(r"NAND2x"), 2),
    ("NOR2", re.compile(r"NOR2x"), 2),
    ("inverter", re.compile(r"INVx"), 2),
    ("AOI22", re.compile(r"AOI22x"), 1),
    ("OAI22", re.compile(r"OAI22x"), 1),
    ("buffer of drive 4 or more", re.compile(r"BUFx([4-9]|[1-9]\d)"), 1),
    ("D flip-flop without scan", re.compile(r"DFF"), 1),
)

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER", "FIRM"}
# Sections that the check skips to their END line
SKIPPED_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS",
                    "PINPROPERTIES", "EXTENSION"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    """Sizes in um, and the direction of every signal pin, None where the LEF gives none"""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}:{number}: unreadable SIZE of {macro}")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    directions[macro][pin] = None
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del directions[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise ReadError("no MACRO with a SIZE in the LEF files")
    return sizes, directions


# Liberty
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
LIBERTY_ITEM = re.compile(
    r"\b(pin|pg_pin|ff)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\b(direction|cell_leakage_power)\s*:\s*\"?([^\";\s]+)\"?\s*;"
    r"|\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
LEAKAGE_VALUE = re.compile(r"\bvalue\s*:\s*\"?([-+\d.eE]+)\"?\s*;")
LEAKAGE_WHEN = re.compile(r"\bwhen\s*:\s*\"([^\"]*)\"\s*;")
LEAKAGE_UNIT = re.compile(r"\bleakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([a-zA-Z]+)\s*\"?\s*;")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cells of the libraries: pin directions, ff groups and leakage in watts"""
    cells = {}
    for path in paths:
        # Drop the table rows, which are most of the text and hold nothing needed here
        with open_text(path) as handle:
            text = "\n".join(line for line in handle.read().split("\n")
                              if not line.lstrip().startswith(('"', "values", "index_")))
        unit = LEAKAGE_UNIT.search(text)
        scale = None
        if unit and unit.group(2) in POWER_UNITS:
            scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise ReadError(f"{path}: no cell group")
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell = {"pins": {}, "ff": False, "leakage": None, "scale": scale, "library": path}
            pin = None
            total = None
            states = defaultdict(float)
            unconditional = []
            for match in LIBERTY_ITEM.finditer(text, start.end(), end):
                group, argument, attribute, value, leakage = match.groups()
                if group == "pin":
                    pin = argument
                elif group == "pg_pin":
                    pin = None
                elif group == "ff":
                    cell["ff"] = True
                elif attribute == "direction":
                    if pin is not None and pin not in cell["pins"]:
                        cell["pins"][pin] = value.lower()
                elif attribute == "cell_leakage_power":
                    total = float(value)
                elif leakage is not None:
                    number = LEAKAGE_VALUE.search(leakage)
                    if not number:
                        raise ReadError(f"{path}: a leakage_power group of {start.group(1)} has no value")
                    when = LEAKAGE_WHEN.search(leakage)
                    if when:
                        states[when.group(1)] += float(number.group(1))
                    else:
                        unconditional.append(float(number.group(1)))
            # The ASAP7 libraries give no cell_leakage_power. A cell's unconditional
            # leakage_power groups stand in for it, and where it has none, the mean of its
            # state-dependent groups.
            if total is not None:
                cell["leakage"] = total
            elif unconditional:
                cell["leakage"] = sum(unconditional)
            elif states:
                cell["leakage"] = sum(states.values()) / len(states)
            cells[start.group(1)] = cell
    return cells


# DEF
def read_def(path):
    design = {"path": path, "dbu": None, "components": {}, "nets": {}, "connection": {}}
    section = None
    expected = None
    statement = []
    statement_line = 0
    in_head = False
    counts = defaultdict(int)
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section in ("COMPONENTS", "NETS"):
                if not statement:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[:2] == ["END", section]:
                        if counts[section] != expected:
                            raise ReadError(f"{path}:{number}: {section} {expected} declared, {counts[section]} read")
                        section = None
                        continue
                    if words[0] != "-":
                        raise ReadError(f"{path}:{number}: unreadable line in {section}: {line.strip()[:80]}")
                    statement_line = number
                    in_head = True
                if in_head:
                    words = line.replace(";", " ; ").split()
                    for word in words:
                        if word == ";" or (section == "NETS" and word == "+"):
                            in_head = False
                            break
                        statement.append(word)
                if ";" not in line:
                    continue
                if section == "COMPONENTS":
                    add_component(design, statement, path, statement_line)
                else:
                    add_net(design, statement, path, statement_line)
                counts[section] += 1
                statement, in_head = [], False
                continue
            if section is not None:
                words = line.split()
                if words[:2] == ["END", section]:
                    section = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in ("COMPONENTS", "NETS"):
                try:
                    expected = int(words[1])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: unreadable {keyword} count")
                section = keyword
                seen.add(keyword)
            elif keyword in SKIPPED_SECTIONS:
                section = keyword
            elif keyword == "UNITS":
                try:
                    design["dbu"] = int(words[3])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: unreadable UNITS")
            elif keyword in HEADER_STATEMENTS:
                pass
            elif words[:2] == ["END", "DESIGN"]:
                design["ended"] = True
            else:
                raise ReadError(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
    if section is not None or statement:
        raise ReadError(f"{path}: ends inside {section}")
    if not design.get("ended"):
        raise ReadError(f"{path}: no END DESIGN")
    if not design["dbu"]:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise ReadError(f"{path}: no {section} section")
    strays = sorted({inst for inst, pin in design["connection"] if inst != "PIN" and inst not in design["components"]})
    if strays:
        raise ReadError(f"{path}: {len(strays)} instances in NETS are no component, the first {strays[0]}")
    return design


def add_component(design, words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"{path}:{number}: unreadable component")
    name, master = plain(words[1]), words[2]
    status = at = orient = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in PLACED:
            field = words[index + 2:index + 7]
            if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                raise ReadError(f"{path}:{number}: unreadable placement of {name}")
            try:
                at = (int(field[1]), int(field[2]))
            except ValueError:
                raise ReadError(f"{path}:{number}: unreadable placement of {name}")
            status, orient = keyword, field[4]
            index += 7
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            index += 2
    if name in design["components"]:
        raise ReadError(f"{path}:{number}: component {name} given twice")
    design["components"][name] = {"master": master, "status": status, "at": at, "orient": orient}


def add_net(design, words, path, number):
    if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
        raise ReadError(f"{path}:{number}: unreadable net")
    name = plain(words[1])
    connections = []
    for index in range(2, len(words), 4):
        group = words[index:index + 4]
        if group[0] != "(" or group[3] != ")" or group[1] == "*":
            raise ReadError(f"{path}:{number}: unreadable connection of net {name}")
        connection = (plain(group[1]), plain(group[2]))
        connections.append(connection)
        design["connection"][connection] = name
    if name in design["nets"]:
        raise ReadError(f"{path}:{number}: net {name} given twice")
    design["nets"][name] = connections


def read_used(path):
    names, problems = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if not SPARE_NAME.match(text):
                problems.append(f"line {number} unreadable: {text[:60]}")
            elif text in names:
                problems.append(f"{text} listed twice")
            else:
                names.append(text)
    return names, problems


# Geometry
def outline(item, sizes, dbu):
    width, height = sizes[item["master"]]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["at"][0] / dbu, item["at"][1] / dbu
    return x, y, x + width, y + height


def group_centre(members, design, sizes):
    boxes = [outline(design["components"][name], sizes, design["dbu"]) for name in members
             if design["components"][name]["at"] is not None]
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def nearest_groups(flops, centres):
    """Worst flop, its distance and the group nearest it, and every flop beyond REACH"""
    worst = (None, -1.0, None)
    beyond = []
    for name, (x, y) in flops.items():
        distance, group = min((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())
        if distance > worst[1]:
            worst = (name, distance, group)
        if distance > REACH:
            beyond.append((distance, name, group))
    return worst, sorted(beyond, reverse=True)


# Group content
def group_shortfall(masters, ff_cells):
    """What a group lacks, by master"""
    missing = []
    logic = []
    remaining = list(masters)
    for label, pattern, need in GROUP_CONTENT:
        found = [master for master in remaining if pattern.match(master)
                 and (label != "D flip-flop without scan" or master in ff_cells)]
        logic += found[:need]
        for master in found[:need]:
            remaining.remove(master)
        if len(found) < need:
            missing.append(f"{len(found)} {label} of {need}" if need > 1 else f"no {label}")
    if not any(TIE_MASTER.match(master) for master in masters):
        missing.append("no tie cell")
    flavours = sorted({FLAVOUR.search(master).group(1) if FLAVOUR.search(master) else "unknown"
                       for master in logic})
    if len(flavours) > 1:
        missing.append(f"flavours {' '.join(flavours)}")
    return missing


class Spares:
    """Pins of the spare cells of one DEF and the nets on them"""

    def __init__(self, design, directions):
        self.design = design
        self.directions = directions

    def direction(self, inst, pin):
        if inst == "PIN":
            return "port"
        master = self.design["components"][inst]["master"]
        return self.directions.get(master, {}).get(pin)

    def pins(self, name, direction):
        master = self.design["components"][name]["master"]
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)

    def tie_driven(self, net):
        """None where a tie cell output alone drives the net, else the reason"""
        drivers = []
        for inst, pin in self.design["nets"][net]:
            kind = self.direction(inst, pin)
            if kind is None:
                return f"direction of {inst}/{pin} unknown"
            if kind in ("output", "inout", "port"):
                drivers.append((inst, pin))
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN" or not TIE_MASTER.match(self.design["components"][inst]["master"]):
            return f"driven by {inst}/{pin}"
        return None

    def untied_inputs(self, name):
        problems = []
        for pin in self.pins(name, "input"):
            net = self.design["connection"].get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} in no net")
                continue
            reason = self.tie_driven(net)
            if reason:
                problems.append(f"{name}/{pin} on {net}, {reason}")
        return problems

    def connected_outputs(self, name):
        problems = []
        tie = TIE_MASTER.match(self.design["components"][name]["master"])
        for pin in self.pins(name, "output"):
            net = self.design["connection"].get((name, pin))
            if net is None:
                continue
            others = [(inst, other) for inst, other in self.design["nets"][net] if (inst, other) != (name, pin)]
            if tie:
                # A tie output may hold spare inputs only
                others = [(inst, other) for inst, other in others
                          if not (inst.startswith(SPARE_PREFIX) and inst in self.design["components"]
                                  and self.direction(inst, other) == "input")]
            if others:
                inst, other = others[0]
                problems.append(f"{name}/{pin} drives {net}, which also holds {inst}/{other} ({len(others)} in all)")
        return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF to check")
    parser.add_argument("--reference", required=True, help="final DEF of the frozen block, which gives the groups")
    parser.add_argument("--version", choices=sorted(VERSIONS),
                        help="by default metal with --used, frozen where the DEF is the reference, else eco")
    parser.add_argument("--used", help="spares that a metal-only change connects, one instance name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files whose ff groups mark the flip-flops")
    parser.add_argument("--typical", nargs="+", required=True, help="Liberty files of the typical corner, for leakage")
    args = parser.parse_args()

    results = []

    def report(name, problems, note="", reason=None):
        results.append(not problems)
        if problems:
            reason = reason or problems[0]
            print(f"FAIL  {name}: {reason}")
            if len(problems) == 1 and problems[0] in reason:
                problems = []
            for line in problems[:DETAIL_LIMIT]:
                print(f"      {line}")
            if len(problems) > DETAIL_LIMIT:
                print(f"      and {len(problems) - DETAIL_LIMIT} more")
        else:
            print(f"PASS  {name}{f' ({note})' if note else ''}")

    def finish():
        failed = results.count(False)
        print(f"{len(results) - failed} passed, {failed} failed")
        return 1 if failed else 0

    version = args.version
    if version is None:
        try:
            same = os.path.samefile(args.def_path, args.reference)
        except OSError:
            same = False
        version = "metal" if args.used else "frozen" if same else "eco"
    print(f"spares: {args.def_path} as {VERSIONS[version]}, groups from {args.reference}")
    if (version == "metal") != bool(args.used):
        report("options", [f"--used is given for {VERSIONS[version]}" if args.used else "--used is missing"])
        return finish()

    # Read the inputs
    try:
        print("spares: reading the LEF and Liberty files")
        sizes, lef_directions = read_lef(args.lef)
        ff_cells = {name for name, cell in read_liberty(args.liberty).items() if cell["ff"]}
        if not ff_cells:
            raise ReadError("no ff group in the Liberty files of --liberty")
        typical = read_liberty(args.typical)
        directions = {master: dict(pins) for master, pins in lef_directions.items()}
        for master, cell in typical.items():
            directions.setdefault(master, {}).update(cell["pins"])
        print(f"spares: reading {args.reference}")
        reference = read_def(args.reference)
        if os.path.samefile(args.def_path, args.reference):
            design = reference
        else:
            print(f"spares: reading {args.def_path}")
            design = read_def(args.def_path)
        used, used_problems = read_used(args.used) if args.used else ([], [])
    except (OSError, ReadError, EOFError, UnicodeDecodeError, ValueError) as error:
        report("inputs read", [str(error)])
        return finish()
    report("inputs read", [], f"{len(design['components'])} components and {len(design['nets'])} nets, "
           f"{len(sizes)} LEF masters, {len(ff_cells)} flip-flop cells in the Liberty")
    components = design["components"]

    # Check the masters
    unknown = sorted(f"{item['master']} of {name}" for name, item in components.items() if item["master"] not in sizes)
    unknown += sorted(f"{item['master']} of {name} in the reference" for name, item in reference["components"].items()
                      if name.startswith(SPARE_PREFIX) and item["master"] not in sizes)
    report("every master in the LEF", unknown, f"{len(components)} components",
           f"{len(unknown)} unknown, the first {unknown[0]}" if unknown else None)
    if unknown:
        print("spares: the figures need every master's size, so the check stops here")
        return finish()

    # Check the spare names and groups
    groups = defaultdict(list)
    bad_names = []
    for name in sorted(reference["components"]):
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if match:
                groups[match.group(1)].append(name)
            else:
                bad_names.append(f"{name} in the reference")
    spares = sorted(name for name in components if name.startswith(SPARE_PREFIX))
    present = defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            present[match.group(1)].append(name)
        else:
            bad_names.append(name)
    report("spare names spare_<NN>_<role>", bad_names, f"{len(spares)} spare cells",
           f"{len(bad_names)} unreadable, the first {bad_names[0]}" if bad_names else None)
    missing = [f"spare_{group}" for group in sorted(groups) if group not in present]
    added = [f"spare_{group}" for group in sorted(present) if group not in groups]
    problems = [f"spare_{group} missing" for group in sorted(groups) if group not in present]
    problems += [f"spare_{group} not in the reference" for group in sorted(present) if group not in groups]
    if not groups:
        problems.insert(0, "the reference holds no spare group")
    report("spare groups", problems, f"{len(groups)} in the reference, all in the DEF",
           f"{len(groups)} in the reference, {len(present)} in the DEF"
           + (f", missing {' '.join(missing)}" if missing else "") + (f", added {' '.join(added)}" if added else ""))

    # Check the pin directions of the spare masters
    undirected = []
    for master in sorted({components[name]["master"] for name in spares}):
        pins = directions.get(master, {})
        if not pins:
            undirected.append(f"{master} has no signal pin in the Liberty or LEF")
        undirected += [f"{master}/{pin}" for pin, kind in sorted(pins.items()) if kind not in ("input", "output")]
    report("every spare pin has a direction", undirected,
           f"{len({components[name]['master'] for name in spares})} masters",
           f"{len(undirected)} without, the first {undirected[0]}" if undirected else None)

    checker = Spares(design, directions)
    used_set = set(used)
    flops = {name: (item["at"][0] / design["dbu"], item["at"][1] / design["dbu"])
             for name, item in components.items()
             if item["master"] in ff_cells and not name.startswith(SPARE_PREFIX) and item["at"] is not None}
    unplaced_flops = sorted(name for name, item in components.items()
                            if item["master"] in ff_cells and not name.startswith(SPARE_PREFIX) and item["at"] is None)

    # Check the groups, ties and outputs
    complete = {}
    if version in ("frozen", "eco"):
        incomplete = []
        for group in sorted(groups):
            members = present.get(group, [])
            shortfall = group_shortfall([components[name]["master"] for name in members], ff_cells) \
                if members else ["no cells"]
            if shortfall:
                incomplete.append(f"spare_{group}: {', '.join(shortfall)}")
            else:
                complete[group] = group_centre(members, design, sizes)
        report("every spare group complete", incomplete, f"{len(complete)} of {len(groups)}",
               f"{len(incomplete)} of {len(groups)} not ({incomplete[0]})" if incomplete else None)

        untied = [problem for name in spares for problem in checker.untied_inputs(name)]
        inputs = sum(len(checker.pins(name, "input")) for name in spares)
        report("every spare input on a tie net", untied, f"{inputs} inputs",
               f"{len(untied)} of {inputs} not ({untied[0]})" if untied else None)
        connected = [problem for name in spares for problem in checker.connected_outputs(name)]
        outputs = sum(len(checker.pins(name, "output")) for name in spares)
        report("every spare output open", connected, f"{outputs} outputs, tie outputs on spare inputs only",
               f"{len(connected)} of {outputs} not ({connected[0]})" if connected else None)

    # Check the used list
    if version == "metal":
        reference_spares = {name for members in groups.values() for name in members}
        problems = list(used_problems)
        problems += [f"{name} is not a spare of the reference" for name in used if name not in reference_spares]
        problems += [f"{name} is not in the DEF" for name in used if name not in components]
        if not used and not used_problems:
            problems.append("the list names no spare")
        report(f"used list {args.used}", problems, f"{len(used)} spares, each in the reference and the DEF",
               f"{len(problems)} problems ({problems[0]})" if problems else None)

        idle = [name for name in used if name in components
                and not checker.untied_inputs(name) and not checker.connected_outputs(name)]
        report("every listed spare connected", idle, f"{len(used)} listed",
               f"{len(idle)} still tied and open ({' '.join(idle[:4])})" if idle else None)

        unused = [name for name in spares if name not in used_set]
        untied = [problem for name in unused for problem in checker.untied_inputs(name)]
        report("every unused spare input on a tie net", untied, f"{len(unused)} unused spares",
               f"{len(untied)} not ({untied[0]})" if untied else None)
        connected = [problem for name in unused for problem in checker.connected_outputs(name)]
        report("every unused spare output open", connected, f"{len(unused)} unused spares",
               f"{len(connected)} not ({connected[0]})" if connected else None)
        for group in sorted(groups):
            members = [name for name in present.get(group, []) if name not in used_set]
            if members and not group_shortfall([components[name]["master"] for name in members], ff_cells):
                complete[group] = group_centre(members, design, sizes)

    # Check that the spares stay fixed
    loose = [f"{name} {components[name]['status'] or 'without a status'}" for name in spares
             if components[name]["status"] != "FIXED"]
    report("every spare FIXED", loose, f"{len(spares)} spares",
           f"{len(loose)} not ({loose[0]})" if loose else None)

    # Compare the spares with the reference
    if version in ("eco", "metal"):
        changed = []
        reference_spares = {name: item for name, item in reference["components"].items()
                            if name.startswith(SPARE_PREFIX)}
        for name, before in sorted(reference_spares.items()):
            after = components.get(name)
            if after is None:
                changed.append(f"{name} missing")
                continue
            for key, label in (("master", "master"), ("at", "place"), ("orient", "orientation")):
                if after[key] != before[key]:
                    changed.append(f"{name} {label} {after[key]} where the reference has {before[key]}")
        changed += [f"{name} not in the reference" for name in spares if name not in reference_spares]
        report("every spare at its master, place and orientation in the reference", changed,
               f"{len(reference_spares)} spares",
               f"{len(changed)} differ ({changed[0]})" if changed else None)

    # Check the distance from each flip-flop to a complete group
    centres = {group: centre for group, centre in complete.items() if centre is not None}
    worst = None
    if not flops:
        print("note  no placed flip-flop in the DEF")
    if version in ("frozen", "eco"):
        name = f"every flip-flop within {REACH:.0f} um of a complete group"
        if not flops or not centres:
            report(name, ["no placed flip-flop" if not flops else "no complete group"])
        else:
            worst, beyond = nearest_groups(flops, centres)
            problems = [f"{flop} {distance:.2f} um from spare_{group}" for distance, flop, group in beyond]
            problems += [f"{flop} unplaced" for flop in unplaced_flops]
            report(name, problems, f"{len(flops)} flip-flops, the worst {worst[0]} at {worst[1]:.2f} um "
                   f"from spare_{worst[2]}",
                   f"{len(problems)} of {len(flops) + len(unplaced_flops)} farther or unplaced, the worst "
                   f"{worst[0]} at {worst[1]:.2f} um from its nearest complete group spare_{worst[2]}")
    elif flops and centres:
        worst, beyond = nearest_groups(flops, centres)
        print(f"note  reach left, not judged: {len(centres)} of {len(groups)} groups complete without the used "
              f"spares, the worst flip-flop {worst[0]} at {worst[1]:.2f} um from spare_{worst[2]}, "
              f"{len(beyond)} of {len(flops)} beyond {REACH:.0f} um")
    else:
        print(f"note  reach left, not judged: {len(centres)} of {len(groups)} groups complete without the used spares")

    # Report the figures
    area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in spares)
    leakage = 0.0
    no_leakage = []
    units = set()
    for name in spares:
        cell = typical.get(components[name]["master"])
        if cell is None or cell["leakage"] is None or cell["scale"] is None:
            no_leakage.append(f"{components[name]['master']} of {name}")
            continue
        leakage += cell["leakage"] * cell["scale"]
        units.add(cell["scale"])
    print(f"note  spares: {len(present)} groups, {len(spares)} cells, {area:.2f} um2")
    if no_leakage:
        report("spare leakage at the typical corner", no_leakage,
               reason=f"no leakage figure or unit for {len(no_leakage)} cells, the first {no_leakage[0]}")
    else:
        print(f"note  spare leakage at the typical corner: {leakage * 1e9:.3f} nW (Liberty unit "
              f"{', '.join(f'{scale * 1e12:g} pW' for scale in sorted(units))}, from the unconditional "
              f"leakage_power groups or else the mean over states, where no cell_leakage_power is given)")
    if worst:
        left = " left by the used spares" if version == "metal" else ""
        print(f"note  worst distance{left} {worst[1]:.2f} um, {worst[0]} to spare_{worst[2]}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
