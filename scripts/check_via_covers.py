#!/usr/bin/env python3
# Metal1 covers of a metal-only change's new vias

import argparse
import re
import sys
from pathlib import Path

VIA_STATEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) (\w+)\s*$")
ENTRY = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)
COMPONENT = re.compile(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def read_lef(paths, via_name, layer):
    # The via's cover on the layer and every pin's rectangles on it, in um
    cover = None
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text()
        via = re.search(rf"^VIA {via_name}\b.*?^END {via_name}", text, re.M | re.S)
        if via:
            found = re.search(rf"LAYER {layer} ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", via.group(0))
            cover = tuple(float(value) for value in found.groups())
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                rects = []
                for port_layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    if port_layer.group(1) == layer:
                        rects += [tuple(float(value) for value in item)
                                  for item in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", port_layer.group(2))]
                pins[(name, pin.group(1))] = rects
    if cover is None:
        raise ValueError(f"no {via_name} with a {layer} cover in the LEFs")
    return cover, sizes, pins


def placed(rect, origin, orient, size):
    # A master's rectangle in um, placed at a DEF origin and orientation
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orient} not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path, via_name):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    components = {}
    for match in COMPONENT.finditer(text):
        name, master, x, y, orient = match.groups()
        components[name] = (master, (int(x) / units, int(y) / units), orient)
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    nets = {}
    for entry in ENTRY.finditer(text, start.end(), end.start()):
        name, body = entry.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0])
        vias = set()
        for line in body.splitlines():
            found = VIA_STATEMENT.search(line.strip())
            if found and found.group(4) == via_name:
                vias.add((int(found.group(2)) / units, int(found.group(3)) / units))
        nets[name] = (connections, vias)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change starts from")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--via", default="VIA12")
    parser.add_argument("--layer", default="M1")
    options = parser.parse_args()

    try:
        cover, sizes, pins = read_lef(options.lef, options.via, options.layer)
        _, start_nets = read_def(options.start, options.via)
        components, nets = read_def(options.def_path, options.via)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  via covers: {error}")
        print("1 failed")
        return 1

    # Each new via's cover must lie inside one pin rectangle of its own net
    checked = 0
    outside = []
    for name, (connections, vias) in sorted(nets.items()):
        new = vias - start_nets.get(name, ((), set()))[1]
        for x, y in sorted(new):
            checked += 1
            box = (x + cover[0], y + cover[1], x + cover[2], y + cover[3])
            inside = False
            for instance, pin in connections:
                if instance == "PIN" or instance not in components:
                    continue
                master, origin, orient = components[instance]
                for rect in pins.get((master, pin), []):
                    px0, py0, px1, py1 = placed(rect, origin, orient, sizes[master])
                    if px0 - 1e-6 <= box[0] and py0 - 1e-6 <= box[1] and box[2] <= px1 + 1e-6 and box[3] <= py1 + 1e-6:
                        inside = True
            if not inside:
                outside.append(f"{name} at {x:.3f} {y:.3f}")
    print(f"via covers: {checked} new {options.via} in {options.def_path}, against {options.start}")
    passed = checked > 0 and not outside
    detail = f" ({len(outside)} outside: {', '.join(outside[:3])})" if outside else ""
    print(f"{'PASS' if passed else 'FAIL'}  every new {options.via} has its {options.layer} cover inside a pin "
          f"of its net, so the {options.layer} mask is unchanged ({checked} vias){detail}")
    print(f"{0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
