#!/usr/bin/env python3
"""Compare the functional and scan shift timing models of one corner."""

import argparse
import re
import sys
from pathlib import Path

CAP_STEP_PS = 0.01


def block_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def read_model(path):
    # Every timing table of every pin, keyed by pin, related pin, timing type, sense and
    # table name, with its values in ps; and the clock tree paths
    text = Path(path).read_text()
    tables = {}
    tree = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = text[pin.start():block_end(text, pin.start())]
        for name in ("max_clock_tree_path", "min_clock_tree_path"):
            for group in re.finditer(rf"\b{name}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{", body):
                group_body = body[group.start():block_end(body, group.start())]
                values = re.search(r"values\s*\(\s*\"([^\"]+)\"", group_body)
                if values:
                    tree[(pin.group(1), name, group.group(1))] = [float(item) for item in values.group(1).split(",")]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_body = body[timing.start():block_end(body, timing.start())]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing_body)
            sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", timing_body)
            for table in re.finditer(r"\b(\w+)\s*\(\s*\"?\w*\"?\s*\)\s*\{", timing_body):
                if table.group(1) == "timing":
                    continue
                table_body = timing_body[table.start():block_end(timing_body, table.start())]
                values = re.findall(r"\"([-0-9., e]+)\"", table_body.split("values", 1)[1]) if "values" in table_body else []
                numbers = [float(item) for row in values for item in row.split(",") if item.strip()]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "",
                       sense.group(1) if sense else "", table.group(1))
                tables[key] = numbers
                if key[2] in ("max_clock_tree_path", "min_clock_tree_path") and numbers:
                    tree[(pin.group(1), key[2], table.group(1))] = numbers
    if not tables:
        raise ValueError(f"{path}: no timing table")
    return tables, tree


def read_periods(path):
    # Period of each clock port, from a mode's written constraints
    periods = {}
    for line in Path(path).read_text().splitlines():
        if not line.lstrip().startswith("create_clock"):
            continue
        period = re.search(r"-period\s+([0-9.]+)", line)
        ports = re.search(r"\[get_ports\s+\{?([^}\]]+?)\}?\s*\]", line)
        if not period or not ports:
            raise ValueError(f"{path}: unparsed clock: {line.strip()}")
        for port in ports.group(1).split():
            periods[port] = float(period.group(1))
    if not periods:
        raise ValueError(f"{path}: no create_clock")
    return periods


def capped_at_period(value, period):
    return period - CAP_STEP_PS <= value <= period


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--func-sdc", required=True, help="the functional mode's written constraints")
    parser.add_argument("--shift-sdc", required=True, help="the scan shift mode's written constraints")
    parser.add_argument("--gated", help="the functional model written with every clock gate's SE pin held at 1")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    options = parser.parse_args()

    try:
        func, func_tree = read_model(options.func)
        shift, shift_tree = read_model(options.shift)
        gated = read_model(options.gated)[0] if options.gated else None
        func_periods = read_periods(options.func_sdc)
        shift_periods = read_periods(options.shift_sdc)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  models: {error}")
        return 1

    # A clock tree fall table set apart for the clock gates' functional-only fall arc
    # The kit's clock gates have a second CLK to GCLK fall arc, under !ENA & !SE. The
    # functional mode, with scan_en at 0, keeps it and the shift mode does not, so the
    # functional model's earliest fall can come sooner and its latest later. Such a
    # difference is allowed only in the direction the arc can move it, and only where the
    # functional model written with every clock gate's SE pin at 1 agrees with the shift
    # model to within the limit.
    apart = []
    failed_apart = []
    for key in sorted(func.keys() & shift.keys()):
        if key[2] not in ("min_clock_tree_path", "max_clock_tree_path") or key[4] != "cell_fall":
            continue
        if len(func[key]) != len(shift[key]) or not func[key]:
            continue
        differences = [first - second for first, second in zip(func[key], shift[key])]
        if max(abs(item) for item in differences) <= options.limit_ps:
            continue
        name = f"{key[0]} {key[2]} {key[4]}"
        earliest = key[2] == "min_clock_tree_path"
        toward = all(item <= options.limit_ps for item in differences) if earliest \
            else all(item >= -options.limit_ps for item in differences)
        if gated is None:
            failed_apart.append(f"{name}: no model with the clock gates' SE pins at 1 to compare")
        elif key not in gated or len(gated[key]) != len(shift[key]):
            failed_apart.append(f"{name}: not in the model with the clock gates' SE pins at 1")
        elif not toward:
            failed_apart.append(f"{name}: the functional model is {'later' if earliest else 'sooner'} than "
                                f"the shift model, which the clock gates' extra fall arc cannot make")
        else:
            residue = max(abs(first - second) for first, second in zip(gated[key], shift[key]))
            if residue > options.limit_ps:
                failed_apart.append(f"{name}: with the clock gates' SE pins at 1 the functional model still "
                                    f"differs from the shift model by {residue:.2f} ps")
            else:
                apart.append((key, max(abs(item) for item in differences), residue))

    # Arcs in both models, and the largest difference between them
    common = sorted(func.keys() & shift.keys())
    only = sorted(func.keys() ^ shift.keys())
    worst, worst_key = 0.0, None
    capped = []
    apart_keys = {item[0] for item in apart}
    for key in common:
        if key in apart_keys:
            continue
        if len(func[key]) != len(shift[key]):
            only.append(key)
            continue
        # Check a minimum_period capped at its mode's own period apart from the rest. The
        # model writer caps the figure there, less a few thousandths of a ps, where a path
        # through an output port's net needs more with the port at its max_capacitance
        # (the grade's s_axis_tready), so a capped value is only a lower bound.
        if key[2] == "minimum_period" and len(func[key]) == 1:
            func_capped = key[0] in func_periods and capped_at_period(func[key][0], func_periods[key[0]])
            shift_capped = key[0] in shift_periods and capped_at_period(shift[key][0], shift_periods[key[0]])
            if func_capped or shift_capped:
                capped.append((key, func_capped, shift_capped))
                continue
        for first, second in zip(func[key], shift[key]):
            if abs(first - second) > worst:
                worst, worst_key = abs(first - second), key
    print(f"models: {len(common)} tables in both, {len(only)} in one only, "
          f"{len(capped)} minimum_period tables capped at a period, "
          f"{len(apart)} clock tree fall tables set apart for the clock gates' fall arc")
    where = f", at {'/'.join(worst_key)}" if worst_key else ""
    passed = bool(common) and not only and worst <= options.limit_ps
    print(f"{'PASS' if passed else 'FAIL'}  functional and shift models agree to {worst:.2f} ps "
          f"(limit {options.limit_ps} ps){' in every other table' if apart else ''}{where}")
    for key, difference, residue in apart:
        print(f"PASS  {key[0]} {key[2]} {key[4]} differs by up to {difference:.2f} ps, and with the "
              f"clock gates' SE pins at 1 the functional model agrees with the shift model to {residue:.2f} ps")
    for line in failed_apart:
        passed = False
        print(f"FAIL  {line}")

    # A capped value must not stand above the other model's figure by more than the limit
    for key, func_capped, shift_capped in capped:
        name = f"{key[0]} minimum_period {key[4]}"
        func_value, shift_value = func[key][0], shift[key][0]
        if func_capped and shift_capped:
            if abs(func_value - shift_value) > options.limit_ps:
                passed = False
                print(f"FAIL  {name}: both models are capped at their own periods "
                      f"({func_value:.3f} and {shift_value:.3f} ps), so the figure is not known")
            else:
                print(f"PASS  {name} capped at both periods ({func_value:.3f} and {shift_value:.3f} ps)")
            continue
        if func_capped:
            mode, value, period = "functional", func_value, func_periods[key[0]]
            other_mode, other_value = "shift", shift_value
        else:
            mode, value, period = "shift", shift_value, shift_periods[key[0]]
            other_mode, other_value = "functional", func_value
        if other_value >= value - options.limit_ps:
            print(f"PASS  {name} capped at the {mode} period of {period:g} ps ({value:.3f} ps), "
                  f"{other_mode} model {other_value:.3f} ps")
        else:
            passed = False
            print(f"FAIL  {name}: the {mode} model is capped at its {period:g} ps period ({value:.3f} ps), "
                  f"but the {other_mode} model is {value - other_value:.2f} ps below it "
                  f"({other_value:.3f} ps, limit {options.limit_ps} ps)")

    # Insertion delay, which ideal clocks at the chip top would take back out of the arcs
    for (pin, name, edge), values in sorted(func_tree.items()):
        print(f"note  {pin} {name} {edge}: {min(values):.1f} to {max(values):.1f} ps")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
