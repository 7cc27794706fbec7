#!/usr/bin/env python3
"""Low and super-low Vt twins of the ASAP7 cell models"""

import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+\s*\n`else.*?^endprimitive\s*\n`endif\s*\n", re.M | re.S)
MODULE = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir", type=pathlib.Path, help="the platform's stdcell Verilog folder")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    # Take the regular-Vt models the platform ships
    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"error: no asap7sc7p5t_*_RVT_*.v models in {args.model_dir}")

    # Rename each module for the other two flavours
    # The function of a cell does not depend on its Vt. The primitives stay with the
    # regular-Vt files, which are read as they are, so they are defined once.
    parts = [f"// Generated from {args.model_dir} by {pathlib.Path(__file__).name}\n"]
    modules = 0
    for source in sources:
        text = PRIMITIVE.sub("", source.read_text())
        for flavour in ("L", "SL"):
            renamed, count = MODULE.subn(rf"\1_ASAP7_75t_{flavour}", text)
            parts.append(f"// {source.name}, {flavour}\n{renamed}\n")
            modules += count
    if "primitive" in "".join(parts).replace("endprimitive", ""):
        sys.exit("error: a primitive was left in the renamed models")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(parts))
    print(f"cell models: {modules} modules from {len(sources)} files written to {args.output}")


if __name__ == "__main__":
    main()
