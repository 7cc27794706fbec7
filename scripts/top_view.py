#!/usr/bin/env python3
"""Chip-top view of the block against a release reference."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import traceback
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "east", "south")
SHOWN = 5


class Unreadable(Exception):
    pass


def nanometres(text, scale, where):
    # Coordinates are kept in whole nanometres, so a finer value cannot be compared
    try:
        value = Decimal(text) * 1000 / scale
    except (InvalidOperation, ZeroDivisionError):
        raise Unreadable(f"{where}: {text!r} is not a number")
    if value != value.to_integral_value():
        raise Unreadable(f"{where}: {text} is finer than 1 nm")
    return int(value)


def microns(value):
    return value / 1000


# Abstract
LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE"}
LEF_PIN_PROPERTIES = {"SHAPE", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "MUSTJOIN"}
LEF_MACRO_PROPERTIES = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ"}


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                elif keyword in LEF_HEADER or words[:2] in (["END", "UNITS"], ["END", "LIBRARY"]):
                    pass
                else:
                    raise Unreadable(f"{where}: line cannot be read: {line.strip()}")
            elif keyword == "END" and len(words) == 2 and words[1] == macro:
                if pin is not None or in_obs:
                    raise Unreadable(f"{where}: macro {macro} ends inside a pin or obstruction")
                macro = "done"
            elif macro == "done":
                if keyword == "MACRO":
                    raise Unreadable(f"{where}: more than one macro")
                if words[:2] != ["END", "LIBRARY"]:
                    raise Unreadable(f"{where}: line cannot be read: {line.strip()}")
            elif keyword == "SIZE" and pin is None and not in_obs:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{where}: line cannot be read: {line.strip()}")
                size = [nanometres(words[1], 1, where), nanometres(words[3], 1, where)]
            elif keyword == "ORIGIN":
                if [nanometres(value, 1, where) for value in words[1:3]] != [0, 0]:
                    raise Unreadable(f"{where}: an origin other than 0 0 is not handled")
            elif keyword == "PIN" and pin is None and not in_obs:
                pin = {"direction": None, "use": None, "shapes": []}
                if words[1] in pins:
                    raise Unreadable(f"{where}: pin {words[1]} is given twice")
                pins[words[1]] = pin
                pin_name = words[1]
            elif keyword == "OBS" and pin is None:
                in_obs = True
                layer = None
            elif keyword == "PORT" and pin is not None:
                in_port = True
                layer = None
            elif keyword == "END" and len(words) == 1:
                if in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                else:
                    raise Unreadable(f"{where}: END without a port or obstruction")
                layer = None
            elif keyword == "END" and pin is not None and words[1:2] == [pin_name]:
                pin = None
            elif keyword == "DIRECTION" and pin is not None and not in_port:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None and not in_port:
                pin["use"] = words[1]
            elif keyword == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif keyword == "RECT" and layer is not None and (in_port or in_obs):
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise Unreadable(f"{where}: line cannot be read: {line.strip()}")
                x0, y0, x1, y1 = (nanometres(value, 1, where) for value in values)
                rect = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                if in_port:
                    pin["shapes"].append([layer] + rect)
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif keyword == "CLASS" and in_port:
                pass
            elif pin is not None and not in_port and (keyword in LEF_PIN_PROPERTIES or keyword.startswith("ANTENNA")):
                pass
            elif pin is None and not in_obs and keyword in LEF_MACRO_PROPERTIES:
                pass
            else:
                raise Unreadable(f"{where}: line cannot be read: {line.strip()}")
    if macro != "done" or size is None or not pins:
        raise Unreadable(f"{path}: no complete macro with a size and pins")
    for name, item in pins.items():
        if not item["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def read_library(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    classes[macro] = None
                elif macro and words[:1] == ["CLASS"] and classes[macro] is None:
                    classes[macro] = words[1] if len(words) > 1 else ""
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not classes:
        raise Unreadable("no cell or macro in the library LEFs")
    return classes


# Layout
def def_statements(handle, path):
    # Yield (section, statement) for the COMPONENTS and PINS sections, and the header lines
    # before them. The nets are not read, to save the time of the long DEF.
    section = None
    statement = []
    done = set()
    for number, line in enumerate(handle, 1):
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                return
            else:
                yield None, stripped, number
            continue
        if words[:2] == ["END", section]:
            if statement:
                raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
            done.add(section)
            section = None
            if done == {"COMPONENTS", "PINS"}:
                return
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(statement), number
            statement = []
    if section is not None:
        raise Unreadable(f"{path}: the file ends inside {section}")


def def_tokens(statement):
    return re.findall(r"\(|\)|;|[^\s();]+", statement)


def read_point(tokens, index, where):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise Unreadable(f"{where}: a point cannot be read")
    return tokens[index + 1], tokens[index + 2], index + 4


def read_layout(path, classes):
    scale = None
    die = None
    macros = {}
    pins = {}
    sections = set()
    with open(path) as handle:
        for section, statement, number in def_statements(handle, path):
            where = f"{path}:{number}"
            words = statement.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = Decimal(words[3])
                elif words[0] == "DIEAREA":
                    if scale is None:
                        raise Unreadable(f"{where}: DIEAREA before UNITS")
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if len(points) != 2:
                        raise Unreadable(f"{where}: a die other than a rectangle is not handled")
                    (x0, y0), (x1, y1) = ([nanometres(value, scale, where) for value in point] for point in points)
                    die = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                continue
            sections.add(section)
            if scale is None:
                raise Unreadable(f"{where}: {section} before UNITS")
            tokens = def_tokens(statement)
            if tokens[0] != "-":
                raise Unreadable(f"{where}: statement cannot be read: {statement[:80]}")
            name = tokens[1].replace("\\", "")
            if section == "COMPONENTS":
                master = tokens[2]
                if master not in classes:
                    raise Unreadable(f"{where}: master {master} of {name} is in no library LEF")
                if classes[master] != "BLOCK":
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if placed is None:
                    raise Unreadable(f"{where}: macro {name} is not placed")
                macros[name] = {"master": master,
                                "origin": [microns(nanometres(placed.group(index), scale, where))
                                           for index in (1, 2)],
                                "orientation": placed.group(3)}
            else:
                pins[name] = read_def_pin(tokens, scale, where)
    if scale is None or die is None or sections != {"COMPONENTS", "PINS"}:
        raise Unreadable(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS")
    return {"die": die, "macros": macros, "pins": pins}


def read_def_pin(tokens, scale, where):
    pin = {"direction": None, "use": None, "shapes": []}
    ports = [{"shapes": [], "at": None}]
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise Unreadable(f"{where}: pin {tokens[1]} cannot be read at {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["at"]:
                ports.append({"shapes": [], "at": None})
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = read_point(tokens, index, where)
            x1, y1, index = read_point(tokens, index, where)
            ports[-1]["shapes"].append([layer] + [nanometres(value, scale, where) for value in (x0, y0, x1, y1)])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = read_point(tokens, index, where)
            # Only north-facing pins are drawn by the flow, so a turned pin is refused, not guessed
            if tokens[index] != "N":
                raise Unreadable(f"{where}: pin {tokens[1]} faces {tokens[index]}, only N is handled")
            ports[-1]["at"] = (nanometres(x, scale, where), nanometres(y, scale, where))
            index += 1
        else:
            raise Unreadable(f"{where}: pin {tokens[1]}: + {keyword} is not handled")
    for port in ports:
        if port["at"] is None or not port["shapes"]:
            raise Unreadable(f"{where}: pin {tokens[1]} has a port without shapes or a place")
        x, y = port["at"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            pin["shapes"].append([layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y])
    return pin


# Constraints
def tcl_words(text, where):
    # Split a Tcl command into words, keeping brackets and braces whole
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = []
        while index < len(text) and (depth or not text[index].isspace()):
            char = text[index]
            if char == "\\":
                index += 1
            elif char in "[{":
                depth.append(char)
            elif char in "]}":
                if not depth or "[{"["]}".index(char)] != depth[-1]:
                    raise Unreadable(f"{where}: unbalanced {char}")
                depth.pop()
            index += 1
        if depth:
            raise Unreadable(f"{where}: unbalanced {depth[-1]}")
        words.append(text[start:index])
    return words


def tcl_list(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    return [item.replace("\\", "") for item in word.split()]


def sdc_objects(word, kind, where):
    # Names from [get_ports {a b}], [get_clocks clk] or a [list ...] of these
    if not (word.startswith("[") and word.endswith("]")):
        raise Unreadable(f"{where}: {word} is not a {kind} query")
    inner = tcl_words(word[1:-1], where)
    if inner[0] == "list":
        return [name for item in inner[1:] for name in sdc_objects(item, kind, where)]
    if inner[0] != kind or len(inner) != 2:
        raise Unreadable(f"{where}: {word} is not a {kind} query")
    return tcl_list(inner[1])


DELAY_FLAGS = {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-network_latency_included",
               "-source_latency_included"}


def read_delay(words, where):
    kind = "input" if words[0] == "set_input_delay" else "output"
    value = clock = None
    extremes = []
    flags = []
    ports = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "-clock":
            names = sdc_objects(words[index + 1], "get_clocks", where)
            if len(names) != 1:
                raise Unreadable(f"{where}: -clock names {len(names)} clocks")
            clock = names[0]
            index += 1
        elif word in ("-max", "-min"):
            extremes.append(word)
        elif word == "-add_delay":
            pass
        elif word == "-reference_pin":
            # The register is internal and may change between releases, so only the form is kept
            sdc_objects(words[index + 1], "get_pins", where)
            flags.append(word)
            index += 1
        elif word in DELAY_FLAGS:
            flags.append(word)
        elif word.startswith("-"):
            raise Unreadable(f"{where}: option {word} is not handled")
        elif value is None:
            try:
                value = float(word)
            except ValueError:
                raise Unreadable(f"{where}: delay {word!r} is not a number")
        elif ports is None:
            ports = sdc_objects(word, "get_ports", where)
        else:
            raise Unreadable(f"{where}: word {word!r} cannot be read")
        index += 1
    if value is None or not ports:
        raise Unreadable(f"{where}: no delay or no ports")
    number = f"{value:.4f}".rstrip("0").rstrip(".")
    if number == "-0":
        number = "0"
    clock_text = f" -clock {clock}" if clock else ""
    entries = [" ".join([kind, extreme, number + clock_text] + sorted(flags))
               for extreme in (extremes or ["-max", "-min"])]
    return ports, entries


def read_clock(words, where):
    name = period = None
    waveform = None
    sources = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("-name", "-period", "-waveform"):
            if index + 1 >= len(words):
                raise Unreadable(f"{where}: {word} without a value")
            if word == "-name":
                name = words[index + 1]
            elif word == "-period":
                period = float(words[index + 1])
            else:
                waveform = [float(value) for value in tcl_list(words[index + 1])]
            index += 2
            continue
        if word == "-add":
            pass
        elif word.startswith("-"):
            raise Unreadable(f"{where}: option {word} is not handled")
        else:
            sources.extend(sdc_objects(word, "get_ports", where))
        index += 1
    if period is None:
        raise Unreadable(f"{where}: clock without a period")
    name = name or (sources[0] if sources else None)
    if name is None:
        raise Unreadable(f"{where}: clock without a name")
    return name, {"period": period, "waveform": waveform, "sources": sorted(sources)}


def read_budgets(path):
    clocks = {}
    ports = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        start = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        where = f"{path}:{start}"
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in ("create_clock", "set_input_delay", "set_output_delay"):
            continue
        words = tcl_words(text, where)
        try:
            if command == "create_clock":
                name, clock = read_clock(words, where)
                clocks[name] = clock
            else:
                names, entries = read_delay(words, where)
                for name in names:
                    ports.setdefault(name, []).extend(entries)
        except (IndexError, ValueError):
            raise Unreadable(f"{where}: line cannot be read: {text[:100]}")
    if not clocks or not ports:
        raise Unreadable(f"{path}: no clocks or no port delays")
    for entries in ports.values():
        entries.sort()
    return {"clocks": clocks, "ports": ports}


# View of the chip top
def pin_view(pins, size):
    width, height = size
    view = {}
    for name in sorted(pins):
        pin = pins[name]
        shapes = sorted(pin["shapes"])
        edges = set()
        for _, x0, y0, x1, y1 in shapes:
            touched = {edge for edge, hit in
                       (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)) if hit}
            edges |= touched if len(touched) == 1 else {None}
        view[name] = {"direction": pin["direction"], "use": pin["use"],
                      "edge": edges.pop() if len(edges) == 1 else None,
                      "shapes": [[layer] + [microns(value) for value in rect] for layer, *rect in shapes]}
    return view


def edge_order(pins):
    # West and east run from south to north, south and north from west to east
    order = {}
    for edge in EDGES:
        along = 2 if edge in ("west", "east") else 1
        placed = [(min(shape[along] for shape in pin["shapes"]), name)
                  for name, pin in pins.items() if pin["edge"] == edge]
        order[edge] = [name for _, name in sorted(placed)]
    return order


def build_view(options):
    inputs = {"abstract": options.abstract, "def": options.def_path}
    inputs.update({f"{mode} constraints": path for mode, path in options.sdc})
    missing = [f"{label} {path}" for label, path in inputs.items() if not os.path.isfile(path)]
    if missing:
        raise Unreadable("missing " + ", ".join(missing))
    print(f"reading {options.abstract}")
    abstract = read_abstract(options.abstract)
    print(f"reading {options.def_path}")
    layout = read_layout(options.def_path, read_library(options.lef))
    budgets = {}
    for mode, path in options.sdc:
        print(f"reading {path}")
        budgets[mode] = read_budgets(path)

    pins = pin_view(abstract["pins"], abstract["size"])
    view = {
        "outline": [microns(value) for value in abstract["size"]],
        "pins": pins,
        "edges": edge_order(pins),
        "obstructions": {layer: [[microns(value) for value in rect] for rect in sorted(rects)]
                         for layer, rects in sorted(abstract["obstructions"].items())},
        "macros": {name: layout["macros"][name] for name in sorted(layout["macros"])},
        "budgets": budgets,
    }
    layout_view = {"die": [microns(value) for value in layout["die"]],
                   "pins": pin_view(layout["pins"], layout["die"][2:])}
    return view, layout_view


# Comparison
def difference_line(group, total, noun, differences, counts=""):
    if not differences:
        return True
    print(f"FAIL  {group}: {len(differences)} of {total} {noun} differ{counts}")
    for text in differences[:SHOWN]:
        print(f"      {text}")
    if len(differences) > SHOWN:
        print(f"      ... and {len(differences) - SHOWN} more")
    return False


def shape_text(shape):
    return " ".join([str(shape[0])] + [f"{value:.3f}" for value in shape[1:]]).strip()


def compare_named(reference, other, describe):
    missing = sorted(reference.keys() - other.keys())
    added = sorted(other.keys() - reference.keys())
    changed = [name for name in sorted(reference.keys() & other.keys()) if reference[name] != other[name]]
    differences = ([f"{name}: missing" for name in missing] + [f"{name}: added" for name in added]
                   + [f"{name}: {describe(reference[name], other[name])}" for name in changed])
    counts = f" ({len(changed)} changed, {len(missing)} missing, {len(added)} added)"
    return differences, counts, len(reference.keys() | other.keys())


def describe_pin(reference, other, source="the reference"):
    parts = [f"{field} {other[field]} where {source} has {reference[field]}"
             for field in ("direction", "use", "edge") if reference[field] != other[field]]
    gone = [shape for shape in reference["shapes"] if shape not in other["shapes"]]
    new = [shape for shape in other["shapes"] if shape not in reference["shapes"]]
    if gone or new:
        parts.append(f"{shape_text(new[0]) if new else 'no shape'} where {source} has "
                     f"{shape_text(gone[0]) if gone else 'no shape'}"
                     + (f" ({len(new)} shapes new, {len(gone)} gone)" if len(gone) + len(new) > 2 else ""))
    return ", ".join(parts)


def describe_obstruction(reference, other):
    first = next(((a, b) for a, b in zip(reference, other) if a != b), None)
    where = (f", first {shape_text([''] + first[1])} where the reference has {shape_text([''] + first[0])}"
             if first else "")
    return f"{len(other)} shapes where the reference has {len(reference)}{where}"


def describe_macro(reference, other):
    return (f"{other['master']} {other['orientation']} at {other['origin'][0]:.3f} {other['origin'][1]:.3f} "
            f"where the reference has {reference['master']} {reference['orientation']} at "
            f"{reference['origin'][0]:.3f} {reference['origin'][1]:.3f}")


def describe_clock(reference, other):
    return ", ".join(f"{field} {other[field]} where the reference has {reference[field]}"
                     for field in ("period", "waveform", "sources") if other[field] != reference[field])


def describe_budget(reference, other):
    gone = [entry for entry in reference if entry not in other]
    new = [entry for entry in other if entry not in reference]
    return f"{'; '.join(new) or 'no delay'} where the reference has {'; '.join(gone) or 'no delay'}"


def compare_edges(reference, view, report):
    differences = []
    for edge in EDGES:
        wanted, found = reference["edges"][edge], view["edges"][edge]
        if wanted != found:
            position = next((index for index, (first, second) in enumerate(zip(wanted, found)) if first != second),
                            min(len(wanted), len(found)))
            differences.append(f"{edge}: {len(found)} pins where the reference has {len(wanted)}, first change "
                               f"at position {position + 1}: {found[position] if position < len(found) else 'none'} "
                               f"where the reference has {wanted[position] if position < len(wanted) else 'none'}")
    sizes = ", ".join(f"{edge} {len(reference['edges'][edge])}" for edge in EDGES)
    report(difference_line("pin order", len(EDGES), "edges", differences), f"pin order: {sizes} pins")


def compare_layout(reference, view, layout_view, report):
    # Outline
    outline = reference["outline"]
    outline_text = f"{outline[0]:.3f} x {outline[1]:.3f} um"
    if view["outline"] == outline and layout_view["die"] == [0.0, 0.0] + outline:
        report(True, f"outline: {outline_text} in the abstract and the DEF")
    else:
        print(f"FAIL  outline: abstract {view['outline'][0]:.3f} x {view['outline'][1]:.3f} um, DEF die "
              + " ".join(f"{value:.3f}" for value in layout_view["die"]) + f", reference {outline_text}")
        report(False, "")

    # Pins of the abstract
    differences, counts, total = compare_named(reference["pins"], view["pins"], describe_pin)
    report(difference_line("abstract", total, "pins", differences, counts),
           f"abstract: {total} pins with the same direction, use, edge and shapes")

    # Pin order along each edge
    compare_edges(reference, view, report)

    # Obstructions
    differences, counts, total = compare_named(reference["obstructions"], view["obstructions"],
                                               describe_obstruction)
    shapes = sum(len(rects) for rects in reference["obstructions"].values())
    report(difference_line("obstructions", total, "layers", differences, counts),
           f"obstructions: {total} layers, {shapes} shapes")

    # Pins of the DEF
    differences, counts, total = compare_named(reference["pins"], layout_view["pins"], describe_pin)
    report(difference_line("DEF", total, "pins", differences, counts), f"DEF: {total} pins at the reference shapes")

    # Macros
    differences, counts, total = compare_named(reference["macros"], view["macros"], describe_macro)
    report(difference_line("macros", total, "macros", differences, counts),
           f"macros: {total} at the same master, origin and orientation")


# Derivative in an outline of its own
def pin_profile(pin):
    # An edge pin keeps the layer and size of each shape. A supply pin spans the die, so
    # its shapes follow the outline and only their layers and narrow sides are kept.
    sizes = [[layer, round(x1 - x0, 3), round(y1 - y0, 3)] for layer, x0, y0, x1, y1 in pin["shapes"]]
    if pin["edge"] is None:
        shapes = sorted({(layer, min(width, height)) for layer, width, height in sizes})
    else:
        shapes = sorted(sizes)
    return {"direction": pin["direction"], "use": pin["use"], "edge": pin["edge"],
            "shapes": [list(shape) for shape in shapes]}


def along_edge(pin):
    along = 2 if pin["edge"] in ("west", "east") else 1
    return min(shape[along] for shape in pin["shapes"])


def report_pin_places(reference, view):
    for edge in EDGES:
        names = [name for name in view["edges"][edge] if reference["pins"].get(name, {}).get("edge") == edge]
        if not names:
            print(f"note  {edge} pins: none to place against the reference")
            continue
        own = {name: along_edge(view["pins"][name]) for name in names}
        old = {name: along_edge(reference["pins"][name]) for name in names}
        moved = max(names, key=lambda name: abs(own[name] - old[name]))
        print(f"note  {edge} pins: {len(names)} from {min(own.values()):.3f} to {max(own.values()):.3f} um "
              f"where the reference has {min(old.values()):.3f} to {max(old.values()):.3f} um, "
              f"largest move {own[moved] - old[moved]:+.3f} um ({moved})")


def own_obstructions(reference, outline):
    # A reference shape over the whole die stands for the whole of the derivative's die
    whole = [0.0, 0.0] + reference["outline"]
    return {layer: sorted([0.0, 0.0] + outline if rect == whole else rect for rect in rects)
            for layer, rects in reference["obstructions"].items()}


def west_to_east(macros):
    return [name for name, _ in sorted(macros.items(), key=lambda item: (item[1]["origin"], item[0]))]


def compare_own_outline(reference, view, layout_view, outline, report):
    # Outline
    outline_text = f"{outline[0]:.3f} x {outline[1]:.3f} um"
    wanted = reference["outline"]
    if view["outline"] == outline and layout_view["die"] == [0.0, 0.0] + outline:
        report(True, f"outline: {outline_text} in the abstract and the DEF, the derivative's own "
                     f"(the reference has {wanted[0]:.3f} x {wanted[1]:.3f} um)")
    else:
        print(f"FAIL  outline: abstract {view['outline'][0]:.3f} x {view['outline'][1]:.3f} um, DEF die "
              + " ".join(f"{value:.3f}" for value in layout_view["die"]) + f", the derivative's own {outline_text}")
        report(False, "")

    # Pins of the abstract by layer and size
    profiles = {name: pin_profile(pin) for name, pin in reference["pins"].items()}
    own_profiles = {name: pin_profile(pin) for name, pin in view["pins"].items()}
    differences, counts, total = compare_named(profiles, own_profiles, describe_pin)
    report(difference_line("abstract", total, "pins", differences, counts),
           f"abstract: {total} pins with the same direction, use, edge, layers and sizes")

    # Pin order along each edge
    compare_edges(reference, view, report)
    report_pin_places(reference, view)

    # Obstructions
    differences, counts, total = compare_named(own_obstructions(reference, outline), view["obstructions"],
                                               describe_obstruction)
    shapes = sum(len(rects) for rects in reference["obstructions"].values())
    report(difference_line("obstructions", total, "layers", differences, counts),
           f"obstructions: {total} layers, {shapes} shapes, those over the whole die over the derivative's")

    # Pins of the DEF against the abstract
    differences, counts, total = compare_named(view["pins"], layout_view["pins"],
                                               lambda first, second: describe_pin(first, second, "the abstract"))
    report(difference_line("DEF", total, "pins", differences, counts), f"DEF: {total} pins at the abstract's shapes")

    # Macros by name, then their order from west to east
    kept = {name: {"master": macro["master"], "orientation": macro["orientation"]}
            for name, macro in reference["macros"].items()}
    own_kept = {name: {"master": macro["master"], "orientation": macro["orientation"]}
                for name, macro in view["macros"].items()}
    differences, counts, total = compare_named(
        kept, own_kept,
        lambda first, second: f"{second['master']} {second['orientation']} where the reference has "
                              f"{first['master']} {first['orientation']}")
    report(difference_line("macros", total, "macros", differences, counts),
           f"macros: {total} with the same master and orientation")
    wanted_order, order = west_to_east(reference["macros"]), west_to_east(view["macros"])
    differences = [f"position {index + 1}: {found} where the reference has {expected}"
                   for index, (expected, found) in enumerate(zip(wanted_order, order)) if expected != found]
    if len(wanted_order) != len(order):
        differences.append(f"{len(order)} macros where the reference has {len(wanted_order)}")
    report(difference_line("macro order", max(len(wanted_order), len(order)), "places", differences),
           f"macro order: {len(order)} macros from west to east as in the reference")
    for index, name in enumerate(order, 1):
        origin = view["macros"][name]["origin"]
        old = reference["macros"].get(name, {}).get("origin")
        print(f"note  macro {index:2d} {name} at {origin[0]:.3f} {origin[1]:.3f}"
              + (f" where the reference has {old[0]:.3f} {old[1]:.3f}" if old else ""))


def compare(reference, view, layout_view, periods=(), own_outline=None):
    results = []

    # Take the periods of a speed grade into the reference, which keeps every other figure
    for mode, clock, period in periods:
        clocks = reference["budgets"].get(mode, {}).get("clocks", {})
        if clock not in clocks:
            raise Unreadable(f"--period names clock {clock} in mode {mode}, which the reference lacks")
        print(f"note  {mode} clock {clock}: period {period} in place of the reference's {clocks[clock]['period']}")
        clocks[clock]["period"] = period

    def report(passed, text):
        if passed:
            print(f"PASS  {text}")
        results.append(passed)

    if own_outline is None:
        compare_layout(reference, view, layout_view, report)
    else:
        compare_own_outline(reference, view, layout_view, own_outline, report)

    # Port budgets by mode
    for mode in sorted(reference["budgets"]):
        wanted, found = reference["budgets"][mode], view["budgets"][mode]
        clock_differences, _, clocks = compare_named(wanted["clocks"], found["clocks"], describe_clock)
        port_differences, _, ports = compare_named(wanted["ports"], found["ports"], describe_budget)
        delays = sum(len(entries) for entries in wanted["ports"].values())
        report(difference_line(f"{mode} budgets", clocks + ports, "clocks and ports",
                               [f"clock {text}" for text in clock_differences] + port_differences,
                               f" (clocks {len(clock_differences)}, ports {len(port_differences)})"),
               f"{mode} budgets: {clocks} clocks, {ports} ports, {delays} delays")

    failed = results.count(False)
    print(f"{failed} of {len(results)} groups differ from the reference" if failed
          else f"all {len(results)} groups match the reference")
    return 1 if failed else 0


# Reference file
def layout_text(value, indent=0, lead=0, width=132):
    # Keep each pin, macro and port on one line where it fits, so the file reads and diffs well
    flat = json.dumps(value)
    if not isinstance(value, (dict, list)) or indent + lead + len(flat) <= width:
        return flat
    inner = " " * (indent + 2)
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {layout_text(item, indent + 2, len(json.dumps(key)) + 2, width)}"
                 for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * indent + "}"
    items = [inner + layout_text(item, indent + 2, 0, width) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + " " * indent + "]"


def stamped_sources_differ(stamp_dir, commit):
    # Stamp files list the sha256 of every source a stage read. Sources tracked at the
    # commit must have the same content there.
    tracked = set(subprocess.run(["git", "ls-tree", "-r", "--name-only", commit], capture_output=True,
                                 text=True, check=True).stdout.split())
    stamps = sorted(name for name in os.listdir(stamp_dir) if name.endswith(".sum"))
    if not stamps:
        raise Unreadable(f"no stamp files in {stamp_dir}")
    checked = {}
    for stamp in stamps:
        with open(os.path.join(stamp_dir, stamp)) as handle:
            for line in handle:
                match = re.match(r"([0-9a-f]{64})  (\S+)$", line.strip())
                if match and match.group(2) in tracked:
                    checked[match.group(2)] = match.group(1)
    if not checked:
        raise Unreadable(f"no stamped source of {stamp_dir} is tracked at {commit}")
    differ = []
    for path, digest in sorted(checked.items()):
        blob = subprocess.run(["git", "cat-file", "blob", f"{commit}:{path}"], capture_output=True, check=True).stdout
        if hashlib.sha256(blob).hexdigest() != digest:
            differ.append(path)
    return len(checked), differ


def generate(options, view, layout_view):
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{options.commit}^{{commit}}"], capture_output=True,
                            text=True, check=True).stdout.strip()
    if options.stamps:
        checked, differ = stamped_sources_differ(options.stamps, commit)
        if differ:
            print(f"FAIL  the build is not of commit {commit[:7]}: {len(differ)} of {checked} stamped sources "
                  f"differ ({', '.join(differ[:SHOWN])})")
            return 1
        print(f"pass  {checked} stamped sources of the build are those of commit {commit[:7]}")

    def relative(path):
        name = os.path.relpath(path, options.build)
        if name.startswith(".."):
            raise Unreadable(f"{path} is outside the build folder {options.build}")
        return name

    inputs = {"abstract": relative(options.abstract), "def": relative(options.def_path)}
    inputs.update({f"{mode} constraints": relative(path) for mode, path in options.sdc})
    reference = {
        "generated": "Generated by scripts/top_view.py from a build of the commit below. Do not edit.",
        "command": options.command,
        "commit": commit,
        "inputs": inputs,
        "units": "lengths in um from the die's lower left corner, delays in ps",
        **view,
    }

    # Check the new reference against its own build before it is written
    print(f"checking the reference against {options.build}")
    if compare(json.loads(json.dumps(reference)), view, layout_view) != 0:
        print("FAIL  the build does not match itself; the reference is not written")
        return 1
    directory = os.path.dirname(options.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(options.out + ".new", "w") as handle:
        handle.write(layout_text(reference) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"reference written to {options.out}")
    return 0


def read_reference(path):
    try:
        with open(path) as handle:
            reference = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    missing = [key for key in ("commit", "outline", "pins", "edges", "obstructions", "macros", "budgets")
               if key not in reference]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return reference


def mode_path(text):
    mode, separator, path = text.partition("=")
    if not separator or not mode or not path:
        raise argparse.ArgumentTypeError(f"{text!r} is not MODE=PATH")
    return mode, path


def mode_period(text):
    match = re.fullmatch(r"(\w+):(\w+)=([0-9.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text!r} is not MODE:CLOCK=PERIOD")
    return match.group(1), match.group(2), float(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("generate", "compare"))
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same version")
    parser.add_argument("--sdc", type=mode_path, action="append", required=True,
                        help="written constraints of one mode, as MODE=PATH")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the macro masters")
    parser.add_argument("--reference", help="reference to compare with")
    parser.add_argument("--period", type=mode_period, action="append", default=[],
                        help="a speed grade's own clock period, as MODE:CLOCK=PERIOD, compared in place of the reference's")
    parser.add_argument("--own-outline", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a derivative's own outline in um, whose pin and macro places are reported, not compared")
    parser.add_argument("--out", help="reference to write")
    parser.add_argument("--commit", help="commit of the build that the reference is generated from")
    parser.add_argument("--build", help="build folder, for the input names written to the reference")
    parser.add_argument("--command", default="scripts/top_view.py generate", help="command recorded in the reference")
    parser.add_argument("--stamps", help="stamp folder of the build, to check that it was built from --commit")
    options = parser.parse_args()
    if options.action == "generate" and not (options.out and options.commit and options.build):
        parser.error("generate needs --out, --commit and --build")
    if options.action == "compare" and not options.reference:
        parser.error("compare needs --reference")
    if options.action == "generate" and options.own_outline:
        parser.error("a reference is written from release 1.0's own outline, without --own-outline")

    try:
        if options.action == "compare":
            print(f"comparing with {options.reference}")
            reference = read_reference(options.reference)
            modes = [mode for mode, _ in options.sdc]
            if sorted(modes) != sorted(reference["budgets"]):
                raise Unreadable(f"constraints given for {', '.join(modes)}, the reference has "
                                 f"{', '.join(sorted(reference['budgets']))}")
        own_outline = None
        if options.own_outline:
            own_outline = [microns(nanometres(value, 1, "--own-outline")) for value in options.own_outline]
        view, layout_view = build_view(options)
        if options.action == "compare":
            return compare(reference, view, layout_view, options.period, own_outline)
        return generate(options, view, layout_view)
    except (OSError, Unreadable, subprocess.CalledProcessError) as error:
        print(f"FAIL  input cannot be read: {error}")
        print("comparison not run")
        return 2
    # A crash must not end with 1, which means that the inputs were read and differ
    except Exception:
        traceback.print_exc()
        print("FAIL  the comparison stopped on an error")
        return 2


if __name__ == "__main__":
    sys.exit(main())
