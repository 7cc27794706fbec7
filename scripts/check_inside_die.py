#!/usr/bin/env python3
"""Check that every shape lies inside the die."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Unreadable(Exception):
    pass


def read_layer_names(path):
    """Return the names of a KLayout layer properties file by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", properties.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    if not names:
        raise Unreadable(f"{path}: no layer names")
    return names


def reach(extent, width, height):
    """Describe how far an extent in um reaches past each edge of the die."""
    left, bottom, right, top = extent.left, extent.bottom, extent.right, extent.top
    beyond = [
        (-bottom, "south"),
        (top - height, "north"),
        (-left, "west"),
        (right - width, "east"),
    ]
    parts = [f"{distance * 1000:.0f} nm {edge}" for distance, edge in beyond if distance > 0]
    return ", ".join(parts)


def report(label, total, outside, extent, width, height):
    if outside:
        left, bottom, right, top = extent.left, extent.bottom, extent.right, extent.top
        print(f"FAIL  {label}: {outside} of {total} shapes outside, reaching {reach(extent, width, height)}"
              f" (extent {left:.3f} {bottom:.3f} to {right:.3f} {top:.3f} um)")
    else:
        print(f"pass  {label}: {total} shapes inside")


def check_gds(path, top_name, width, height, layer_names):
    print(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if layout.cells() == 0:
        raise Unreadable(f"{path}: no cells")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise Unreadable(f"{path}: no top cell {top_name} (top cells: {' '.join(tops) or 'none'})")
    top = layout.cell(top_name)
    print(f"top cell {top_name}, database unit {layout.dbu} um")
    die = db.DBox(0, 0, width, height).to_itype(layout.dbu)

    # Count each cell's placements in the flat layout
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        for instance in layout.cell(cell_index).each_inst() if count else []:
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    # Search each layer beyond the die
    # A shape lies inside exactly when its bounding box does. Only a layer that reaches past
    # the die is searched, and then only for shapes that touch the frame around it. Labels
    # have no area, so the search takes touching shapes too and judges them one by one.
    outer = (top.bbox() + die).enlarged(1, 1)
    frame = db.Region(outer) - db.Region(die)
    outside_total = 0
    shape_total = 0
    numbered = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index) for index in layout.layer_indexes())
    for _, _, index in numbered:
        info = layout.get_info(index)
        total = sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in placements.items())
        if total == 0:
            continue
        number = f"{info.layer}/{info.datatype}"
        key = (info.layer, info.datatype)
        label = f"{layer_names[key]} ({number})" if key in layer_names else number
        outside = 0
        extent = db.Box()
        if not top.bbox(index).inside(die):
            shapes = db.RecursiveShapeIterator(layout, top, index, frame, False)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if box.left < die.left or box.bottom < die.bottom or box.right > die.right or box.top > die.top:
                    outside += 1
                    extent += box
                shapes.next()
        report(label, total, outside, extent.to_dtype(layout.dbu) if outside else None, width, height)
        shape_total += total
        outside_total += outside
    if shape_total == 0:
        raise Unreadable(f"{path}: no shapes under {top_name}")
    return shape_total, outside_total


def lef_tokens(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return re.findall(r';|"[^"]*"|[^\s;]+', text)


def read_macro(path, macro_name):
    """Return the size of one macro of a LEF file and the bounding box of each of its shapes."""
    tokens = lef_tokens(path)
    position = 0

    def statement():
        # Take the words up to the next semicolon
        nonlocal position
        end = position
        while end < len(tokens) and tokens[end] != ";":
            if tokens[end] in ("PIN", "OBS", "PORT", "MACRO"):
                raise Unreadable(f"{path}: statement cut short before {tokens[end]} in {macro_name}")
            end += 1
        if end == len(tokens):
            raise Unreadable(f"{path}: statement without a semicolon in {macro_name}")
        words = tokens[position:end]
        position = end + 1
        return words

    def numbers(words, what):
        try:
            return [float(word) for word in words]
        except ValueError:
            raise Unreadable(f"{path}: {what} {' '.join(words)}")

    # Find the macro
    while position < len(tokens) - 1 and not (tokens[position] == "MACRO" and tokens[position + 1] == macro_name):
        position += 1
    if position >= len(tokens) - 1:
        raise Unreadable(f"{path}: no macro {macro_name}")
    position += 2

    size = None
    origin = (0.0, 0.0)
    shapes = []
    pin = None
    geometry = None
    layer = None
    while True:
        if position >= len(tokens):
            raise Unreadable(f"{path}: macro {macro_name} has no end")
        word = tokens[position]
        position += 1
        if word == "END":
            name = tokens[position] if position < len(tokens) else ""
            if name == macro_name and pin is None and geometry is None:
                break
            if pin is not None and geometry is None and name == pin:
                position += 1
                pin = None
            elif geometry is not None:
                geometry = None
                layer = None
            else:
                raise Unreadable(f"{path}: unexpected END {name} in {macro_name}")
        elif word == "PIN" and geometry is None:
            pin = tokens[position]
            position += 1
        elif word == "PORT" and pin is not None:
            geometry = f"pin {pin}"
            layer = None
        elif word == "OBS":
            geometry = "obstruction"
            layer = None
        elif word == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{path}: SIZE {' '.join(words)}")
            size = tuple(numbers([words[0], words[2]], "SIZE"))
        elif word == "ORIGIN":
            origin = tuple(numbers(statement(), "ORIGIN"))
        elif word == "LAYER" and geometry is not None:
            words = statement()
            if not words:
                raise Unreadable(f"{path}: LAYER without a name in {geometry}")
            layer = words[0]
        elif word in ("RECT", "POLYGON") and geometry is not None:
            words = statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = numbers(words, word)
            if layer is None or (word == "RECT" and len(values) != 4) or (word == "POLYGON" and (len(values) < 6 or len(values) % 2)):
                raise Unreadable(f"{path}: {word} {' '.join(words)} in {geometry}")
            xs = [value + origin[0] for value in values[0::2]]
            ys = [value + origin[1] for value in values[1::2]]
            shapes.append((layer, geometry, (min(xs), min(ys), max(xs), max(ys))))
        elif geometry is not None and word in ("PATH", "VIA"):
            raise Unreadable(f"{path}: {word} shapes are not read ({geometry})")
        else:
            statement()
    if size is None:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")
    if not shapes:
        raise Unreadable(f"{path}: macro {macro_name} has no shapes")
    return size, shapes


def check_lef(path, macro_name, width, height):
    print(f"reading {path}")
    size, shapes = read_macro(path, macro_name)
    print(f"macro {macro_name}, size {size[0]:.3f} x {size[1]:.3f} um")
    if abs(size[0] - width) >= 0.0005 or abs(size[1] - height) >= 0.0005:
        raise Unreadable(f"{path}: the size of {macro_name} is not the die's")

    # Sort the shapes by layer
    # Coordinates are compared to the nanometre, as the file gives them.
    layers = {}
    for layer, geometry, box in shapes:
        entry = layers.setdefault(layer, {"total": 0, "outside": []})
        entry["total"] += 1
        left, bottom, right, top = (round(value * 1000) for value in box)
        if left < 0 or bottom < 0 or right > round(width * 1000) or top > round(height * 1000):
            entry["outside"].append((geometry, box))

    outside_total = 0
    for layer, entry in layers.items():
        outside = entry["outside"]
        extent = None
        if outside:
            extent = db.DBox(
                min(box[0] for _, box in outside),
                min(box[1] for _, box in outside),
                max(box[2] for _, box in outside),
                max(box[3] for _, box in outside),
            )
            kinds = sorted({geometry.split()[0] for geometry, _ in outside})
            layer = f"{layer} ({' and '.join(kind + 's' for kind in kinds)})"
        report(layer, entry["total"], len(outside), extent, width, height)
        outside_total += len(outside)
    return len(shapes), outside_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--top", required=True, help="top cell and macro name")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--layer-names", help="KLayout layer properties file, to name the GDS layers")
    options = parser.parse_args()
    if not options.gds and not options.lef:
        parser.error("give --gds, --lef or both")
    width, height = options.size

    print(f"die 0 0 to {width:.3f} {height:.3f} um")
    totals = []
    try:
        if options.gds:
            layer_names = read_layer_names(options.layer_names) if options.layer_names else {}
            totals.append((options.gds, *check_gds(options.gds, options.top, width, height, layer_names)))
        if options.lef:
            totals.append((options.lef, *check_lef(options.lef, options.top, width, height)))
    except (Unreadable, OSError) as error:
        print(f"FAIL  not checked: {error}")
        return 2

    failed = 0
    for path, shapes, outside in totals:
        print(f"{path}: {shapes} shapes, {outside} outside the die")
        failed += outside
    print("FAIL  shapes outside the die" if failed else "every shape lies inside the die")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
