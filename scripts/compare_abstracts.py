#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: outline, pins and obstructions."""

import argparse
import sys


def read_abstract(path):
    # Returns the macro's size, its pins (direction, use and shapes by layer) and its
    # obstructions by layer
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if in_macro:
                    raise ValueError(f"{path}: more than one macro")
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif words[0] == "OBS":
                in_obs = True
                pin = None
                layer = None
            elif words[0] == "END" and len(words) == 1:
                if in_obs:
                    in_obs = False
                layer = None
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise ValueError(f"{path}: a shape outside a layer: {line.strip()}")
                shape = (layer, words[0], tuple(float(value) for value in words[1:]))
                if pin is not None:
                    pin["shapes"].append(shape)
                elif in_obs:
                    macro["obstructions"].setdefault(layer, []).append(shape)
                else:
                    raise ValueError(f"{path}: a shape outside a pin or obstruction: {line.strip()}")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    options = parser.parse_args()

    failures = 0

    def check(condition, text):
        nonlocal failures
        print(("pass  " if condition else "FAIL  ") + text)
        failures += 0 if condition else 1

    print(f"comparing {options.other} with {options.reference}")
    try:
        reference = read_abstract(options.reference)
        other = read_abstract(options.other)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    check(reference["size"] == other["size"],
          f"outline {' x '.join(other['size'])} um (reference {' x '.join(reference['size'])})")

    names = sorted(reference["pins"].keys() | other["pins"].keys())
    differing = 0
    for name in names:
        first = reference["pins"].get(name)
        second = other["pins"].get(name)
        if first is None or second is None:
            check(False, f"pin {name} only in {options.reference if second is None else options.other}")
            differing += 1
        elif (first["direction"], first["use"], sorted(first["shapes"])) != \
                (second["direction"], second["use"], sorted(second["shapes"])):
            check(False, f"pin {name} differs in direction, use or shape")
            differing += 1
    check(differing == 0, f"{len(names)} pins with the same direction, use and shapes ({differing} differ)")

    layers = sorted(reference["obstructions"].keys() | other["obstructions"].keys())
    same = [layer for layer in layers
            if sorted(reference["obstructions"].get(layer, [])) == sorted(other["obstructions"].get(layer, []))]
    shapes = sum(len(items) for items in reference["obstructions"].values())
    check(len(same) == len(layers) and layers,
          f"obstructions on {len(layers)} layers, {shapes} shapes, the same ({len(layers) - len(same)} layers differ)")

    print(f"{failures} failed" if failures else "the abstracts are the same in outline, pins and obstructions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
