#!/usr/bin/env python3
"""Saturation run at slice width 4"""

import argparse
import difflib
import json
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

# The register file preset names a write of one partial-sum word, which depends on the
# slice width. The preset goes after the slice that ends at the same expanded channel as
# the block's, so the case and its expected output stay the same; only the write count
# and the word written after the preset change.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, required=True, help="copy whose model and design.json are read")
    parser.add_argument("--slice-width", type=int, default=4)
    parser.add_argument("--case", type=Path, help="folder of the saturate case, to compare with the model's")
    args = parser.parse_args()

    sys.path.insert(0, str(args.source / "model"))
    import npu_model as model
    import gen_cases

    # Move the preset to the same channel cut
    block_width = model.SLICE_WIDTH
    seed, configs, presets, biases = gen_cases.PRESET_CASES["saturate"]
    moved = {}
    for layer, layer_presets in presets.items():
        moved[layer] = []
        for preset in layer_presets:
            cut = (preset.slice + 1) * block_width
            if cut % args.slice_width:
                sys.exit(f"FAIL  saturate preset: channel cut {cut} is not a multiple of {args.slice_width}")
            moved[layer].append(replace(preset, slice=cut // args.slice_width - 1))

    # Write the case again at the new width
    model.SLICE_WIDTH = args.slice_width
    lines = []
    files = gen_cases.build_case(seed, configs, presets=moved, biases=biases, log=lines.append)
    plusargs = [line.strip()[len("plusargs "):] for line in lines if line.strip().startswith("plusargs ")]
    if len(plusargs) != 1:
        sys.exit("FAIL  saturate preset: the case gave no single preset run")
    for line in lines:
        print(f"saturate preset: {line.strip()}", file=sys.stderr)

    # The case files must not move
    if args.case:
        with tempfile.TemporaryDirectory() as scratch:
            written = Path(scratch) / "saturate"
            gen_cases.write_case(written, files)
            names = sorted(path.name for path in written.iterdir())
            for name in names:
                if (written / name).read_bytes() != (args.case / name).read_bytes():
                    sys.exit(f"FAIL  saturate preset: {name} differs from {args.case / name}")
        print(f"saturate preset: {len(names)} files equal to {args.case}", file=sys.stderr)

    # Replace the run in design.json
    design_path = args.source / "design.json"
    old = design_path.read_text().splitlines(keepends=True)
    runs = [index for index, line in enumerate(old) if "+case=saturate" in line]
    if len(runs) != 1:
        sys.exit("FAIL  saturate preset: design.json holds no single saturation run")
    new = list(old)
    indent = old[runs[0]][:len(old[runs[0]]) - len(old[runs[0]].lstrip())]
    comma = "," if old[runs[0]].rstrip().endswith(",") else ""
    new[runs[0]] = f'{indent}{json.dumps("+test=stalls +seed=2 +case=saturate " + plusargs[0])}{comma}\n'
    print(f"The saturation run at slice width {args.slice_width}: the same case, with the register file's")
    print("preset on the write that ends at the same expanded channel. Written by wide/saturate_preset.py.")
    print()
    sys.stdout.writelines(difflib.unified_diff(old, new, "a/design.json", "b/design.json"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
