#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the flow settings."""

import argparse
import fnmatch
import re
import subprocess
import sys

# Fill and decap cells carry no logic, so a routed DEF's figures leave them out
FILL_PATTERN = re.compile(r"(FILLER|DECAP)")
SPARE_PATTERN = re.compile(r"spare_\d+_")

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info vars]] {
    if {![array exists $name] && $name ni {argv argv0 argc tcl_interactive env}} {
        puts "$name\t[join [set $name] \t]"
    }
}
foreach column $wall_columns {
    puts "column\t[join $column \t]"
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=True)
    settings = {"column": []}
    for line in result.stdout.splitlines():
        name, *fields = line.split("\t")
        if name == "column":
            settings["column"].append(fields)
        else:
            settings[name] = fields
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + stripped
                if stripped.endswith(";"):
                    add_statement(design, section, statement.strip())
                    statement = ""
    return design


def add_statement(design, section, statement):
    if not statement.startswith("-"):
        return
    words = statement.split()
    if section == "COMPONENTS":
        name, master = words[1].replace("\\", ""), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][name] = {
            "master": master,
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": halo is not None,
        }
    elif section == "PINS":
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    elif section == "NETS":
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, whose cells the floorplan was sized for")
    parser.add_argument("--frozen", help="DEF of the frozen block, whose macros an ECO must keep in place")
    options = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    print(f"reading {options.def_path}")
    settings = read_settings(options.settings)
    sizes, classes = read_lef_sizes(options.lef)
    design = read_def(options.def_path)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = (die_x1 - die_x0) / dbu
    height = (die_y1 - die_y0) / dbu

    # Outline
    aspect = width / height
    low, high = (float(value) for value in settings["aspect_range"])
    check(low <= aspect <= high, f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f} within {low} to {high}")

    # Macros and their order
    macros = {name: item for name, item in design["components"].items()
              if classes.get(item["master"], "").startswith("BLOCK")}
    check(len(macros) == 16, f"{len(macros)} macros placed")
    check(all(item["orient"] in ("N", "FN") for item in macros.values()),
          "macro orientations N or FN only")
    check(all(item["halo"] for item in macros.values()), "every macro has a keep-out halo")
    wall_top = max((item["at"][1] + sizes[item["master"]][1] * dbu for item in macros.values()), default=die_y0)
    previous_x = -1
    order_good = True
    for name, master, pattern, facing, hang, members in settings["column"]:
        first, last = members.split()
        found = sorted((instance for instance, item in macros.items()
                        if item["master"] == master and fnmatch.fnmatchcase(instance, pattern)),
                       key=natural_key)
        found = found[int(first):] if last == "end" else found[int(first):int(last) + 1]
        if not found:
            check(False, f"wall column {name} has no macro")
            continue
        wanted = "FN" if facing == "east" else "N"
        xs = {macros[instance]["at"][0] for instance in found}
        bottom = min(macros[instance]["at"][1] for instance in found)
        top = max(macros[instance]["at"][1] + sizes[master][1] * dbu for instance in found)
        if len(xs) != 1 or min(xs) <= previous_x:
            order_good = False
        if any(macros[instance]["orient"] != wanted for instance in found):
            check(False, f"wall column {name} faces {facing}")
        if hang == "bottom" and bottom != die_y0:
            check(False, f"wall column {name} stands on the south edge")
        if hang == "top" and abs(top - wall_top) > 1:
            check(False, f"wall column {name} hangs from the wall top")
        previous_x = min(xs)
    check(order_good, "macro wall in data-flow order from west to east")

    # Macros of the frozen block
    if options.frozen:
        frozen = read_def(options.frozen)
        frozen_macros = {name: item for name, item in frozen["components"].items()
                         if classes.get(item["master"], "").startswith("BLOCK")}
        changed = sorted(name for name in frozen_macros.keys() | macros.keys()
                         if (frozen_macros.get(name, {}).get("at"), frozen_macros.get(name, {}).get("orient"))
                         != (macros.get(name, {}).get("at"), macros.get(name, {}).get("orient")))
        check(len(frozen_macros) == 16 and not changed,
              f"{len(frozen_macros)} macros at the origin and orientation of {options.frozen}"
              + (f" ({len(changed)} differ: {', '.join(changed[:4])})" if changed else ""))

    # Densities
    taps = {name for name, item in design["components"].items() if classes.get(item["master"], "") == "CORE WELLTAP"}
    # Core
    # The core is the die less the settings' margin at the north and south edges.
    margin = round(float(settings["core_margin"][0]) * dbu)
    core_y0, core_y1 = die_y0 + margin, die_y1 - margin
    row_height = round(float(settings["row_height"][0]) * dbu)
    outside = [(x, y) for x, y, count, step in design["rows"] if y < core_y0 or y + row_height > core_y1]
    check(bool(design["rows"]) and not outside,
          f"{len(design['rows'])} rows inside the core, {core_y0 / dbu:.3f} to {core_y1 / dbu:.3f} um"
          + (f" ({len(outside)} outside, the first at y {outside[0][1] / dbu:.3f} um)" if outside else ""))

    band_rows = channel_rows = 0.0
    for x, y, count, step in design["rows"]:
        area = count * step * float(settings["row_height"][0]) * dbu
        if y >= wall_top:
            band_rows += area
        else:
            channel_rows += area
    # The floorplan is sized for the synthesized cells, with scan flops. The band is held to
    # its limit with those cells at their synthesized size, wherever the placer put them.
    # Buffers, tie copies and resizing that the layout adds come on top and are reported apart.
    synthesized = read_netlist_cells(options.netlist) if options.netlist else None
    band_cells = channel_cells = band_planned = 0.0
    macro_area = 0.0
    for name, item in design["components"].items():
        w, h = sizes[item["master"]]
        area = w * h * dbu * dbu
        if name in macros:
            inside = min(item["at"][1] + h * dbu, core_y1) - max(item["at"][1], core_y0)
            macro_area += w * dbu * max(inside, 0)
            continue
        if name in taps or item["at"] is None or FILL_PATTERN.match(item["master"]):
            continue
        if item["at"][1] + h * dbu / 2 >= wall_top:
            band_cells += area
            if synthesized is None:
                band_planned += area
            elif name in synthesized:
                master = item["master"] if item["master"].startswith("SDF") else synthesized[name]
                band_planned += sizes[master][0] * sizes[master][1] * dbu * dbu
            elif SPARE_PATTERN.match(name):
                band_planned += area
        else:
            channel_cells += area
    core_free = (die_x1 - die_x0) * (core_y1 - core_y0) - macro_area
    placed_utilization = (band_cells + channel_cells) / core_free
    target = float(settings["core_utilization"][0])
    # Starting utilization: the synthesized cells, flops at the size of their scan twins,
    # over the core less the macros. Without a netlist the placed cells stand in.
    if synthesized is not None:
        started = 0.0
        for name, master in synthesized.items():
            if name in macros or master not in sizes or classes.get(master, "").startswith("BLOCK"):
                continue
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
            w, h = sizes[twin if twin in sizes else master]
            started += w * h * dbu * dbu
        # The spare groups are planned with the logic, at their own size.
        spare_area = 0.0
        for name, item in design["components"].items():
            if SPARE_PATTERN.match(name):
                w, h = sizes[item["master"]]
                spare_area += w * h * dbu * dbu
        started += spare_area
        print(f"note  spare cells {spare_area / dbu / dbu:.1f} um2, in the starting utilization and the band")
        utilization = started / core_free
        label = "starting utilization"
    else:
        utilization = placed_utilization
        label = "utilization of the placed cells"
    check(abs(utilization - target) <= 0.01, f"{label} {100 * utilization:.1f}% within 1 point of {100 * target:.0f}%")
    print(f"note  placed utilization {100 * placed_utilization:.1f}%, with the cells that the layout added")
    limit = float(settings["band_density_limit"][0])
    band_density = band_planned / band_rows if band_rows else 1.0
    label = "synthesized cells in the band" if synthesized is not None else "band density"
    check(band_density <= limit, f"{label} {100 * band_density:.1f}% at most {100 * limit:.0f}%")
    print(f"note  band density {100 * band_cells / band_rows:.1f}% with the cells that the layout added")
    if channel_rows:
        print(f"note  channel density {100 * channel_cells / channel_rows:.1f}%")

    # Threshold voltages
    flavors = {}
    for name, item in design["components"].items():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", item["master"])
        if match and name not in taps and not FILL_PATTERN.match(item["master"]):
            flavors[match.group(1)] = flavors.get(match.group(1), 0) + 1
    counted = sum(flavors.values())
    slvt_share = flavors.get("SL", 0) / counted if counted else 0.0
    slvt_limit = float(settings["slvt_share_limit"][0])
    check(slvt_share <= slvt_limit,
          f"SLVT {100 * slvt_share:.1f}% of {counted} cells at most {100 * slvt_limit:.0f}% "
          f"(LVT {100 * flavors.get('L', 0) / max(counted, 1):.1f}%, RVT {100 * flavors.get('R', 0) / max(counted, 1):.1f}%)")

    # Pins by edge
    edges = {}
    for key, edge in (("north_west_ports", "north_west"), ("north_east_ports", "north_east"),
                      ("west_ports", "west"), ("east_ports", "east")):
        for pattern in settings[key]:
            for pin in design["pins"]:
                if fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]")):
                    edges[pin] = edge
    misplaced = []
    slack = 0.1 * dbu
    middle = (die_x0 + die_x1) / 2
    for pin, item in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        x, y = item["at"]
        edge = edges.get(pin, "south")
        on_north, on_south = abs(y - die_y1) <= slack, abs(y - die_y0) <= slack
        on_west, on_east = abs(x - die_x0) <= slack, abs(x - die_x1) <= slack
        good = {
            "north_west": on_north and x < middle,
            "north_east": on_north and x > middle,
            "west": on_west and y > wall_top,
            "east": on_east and y > wall_top,
            "south": on_south,
        }[edge]
        if not good:
            misplaced.append(pin)
    check(not misplaced, f"every signal pin on its edge ({len(misplaced)} misplaced{': ' + ' '.join(misplaced[:5]) if misplaced else ''})")

    # Routing layers
    top_signal = max(layer_number(layer) for layer in re.split(r"-", settings["signal_layers"][0]))
    top_clock = max(layer_number(layer) for layer in re.split(r"-", settings["clock_layers"][0]))
    pin_layers = {item["layer"] for name, item in design["pins"].items() if name not in ("VDD", "VSS")}
    check(top_signal <= 7 and top_clock <= 7 and all(1 <= layer_number(layer) <= 7 for layer in pin_layers),
          f"signals on M1 to M7 (pins on {' '.join(sorted(pin_layers))})")

    # Scan flops
    # Spare flops are tied off and join no chain until a metal-only change uses them.
    unscanned = settings.get("unscanned_cells", [])
    wrong = []
    spare_flops = 0
    for name, item in design["components"].items():
        if not re.match(r"(DFF|SDF)", item["master"]):
            continue
        if SPARE_PATTERN.match(name):
            spare_flops += 1
            kept = True
        else:
            kept = any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)
        if kept == item["master"].startswith("SDF"):
            wrong.append(name)
    check(not wrong, f"every flop scanned but the reset synchronizers and {spare_flops} spare flops "
          f"({len(wrong)} wrong{': ' + ' '.join(wrong[:3]) if wrong else ''})")

    # Scan chains
    chain_count = int(settings["scan_chain_count"][0])
    lengths = trace_chains(design, chain_count)
    if lengths is None:
        print("note  scan chains not stitched yet")
    else:
        complete = [length for length in lengths if length]
        check(len(complete) == chain_count, f"{len(complete)} of {chain_count} scan chains run from scan_in to scan_out")
        ring_chain = int(settings["ring_scan_chain"][0])
        core = [length for index, length in enumerate(lengths) if index != ring_chain and length]
        if core:
            check(max(core) - min(core) <= 1, f"core chains balanced, {min(core)} to {max(core)} flops")
            print(f"note  ring chain {lengths[ring_chain]} flops")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def trace_chains(design, chain_count):
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net
    if not any(pin == "SI" for connections in design["nets"].values() for inst, pin in connections):
        return None
    masters = {name: item["master"] for name, item in design["components"].items()}

    def next_flops(net):
        # Follow buffers and inverters, which repair may put on a scan net.
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    queue.append(net_of_pin.get((inst, "Y")))
        return found, ports

    lengths = []
    for chain in range(chain_count):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        visited = set()
        while True:
            flops, ports = next_flops(net)
            if f"scan_out[{chain}]" in ports and length:
                break
            if len(flops) != 1 or flops[0] in visited:
                length = 0
                break
            visited.add(flops[0])
            length += 1
            net = net_of_pin.get((flops[0], "QN"))
        lengths.append(length)
    return lengths


if __name__ == "__main__":
    sys.exit(main())
