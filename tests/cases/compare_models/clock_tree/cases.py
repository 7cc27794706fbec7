#!/usr/bin/env python3
"""Write the planted clock tree model cases from model.lib into a build folder.

Each case is a functional, a scan shift and a gated model (the functional model with
every clock gate's SE pin at 1). The shift model is model.lib itself; the functional and
gated models add an offset in ps to every value of the named tables.
"""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# case: (offsets of the functional model, offsets of the gated model, whether it passes)
# An offset is (timing_type, table, ps).
CASES = {
    "gate_arc": ([("min_clock_tree_path", "cell_fall", -1.28)], [], True),
    "rise_table": ([("min_clock_tree_path", "cell_rise", -1.28)], [], False),
    "not_gates": ([("min_clock_tree_path", "cell_fall", -1.28)],
                  [("min_clock_tree_path", "cell_fall", -1.28)], False),
    "later": ([("min_clock_tree_path", "cell_fall", 1.28)], [], False),
    "other_table": ([("min_clock_tree_path", "cell_fall", -1.28), ("rising_edge", "cell_rise", 1.5)],
                    [("rising_edge", "cell_rise", 1.5)], False),
}


def offset(text, timing_type, table, ps):
    # The table of that name in the one timing group of that type
    pattern = rf"(timing_type : {timing_type};.*?{table}\(\w+\) \{{\s*values\(\")([-0-9.,]+)"
    text, count = re.subn(pattern, lambda match: match.group(1) + ",".join(
        f"{float(item) + ps:.2f}" for item in match.group(2).split(",")), text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"cases.py: no {table} table under {timing_type} in model.lib")
    return text


def main():
    out = Path(sys.argv[1])
    base = (HERE / "model.lib").read_text()
    for case, (func_offsets, gated_offsets, _) in CASES.items():
        folder = out / case
        folder.mkdir(parents=True, exist_ok=True)
        for name, offsets in (("func", func_offsets), ("gated", gated_offsets), ("shift", [])):
            text = base
            for item in offsets:
                text = offset(text, *item)
            (folder / f"{name}.lib").write_text(text)
        for name in ("func.sdc", "shift.sdc"):
            (folder / name).write_text((HERE / name).read_text())
    print(" ".join(f"{case}:{'pass' if passes else 'fail'}" for case, (_, _, passes) in CASES.items()))


if __name__ == "__main__":
    main()
