#!/usr/bin/env python3
"""Write the job file of the equivalence check."""

import argparse
import os


def as_map(pairs):
    return ", ".join(pair.replace("=", ": ") for pair in pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n=0", "ring_rst_n=0"])
    parser.add_argument("--constants", nargs="+", default=["scan_en=0"])
    # The wall-clock budget in seconds; EQUIVALENCE_BUDGET_S overrides it for a longer try
    parser.add_argument("--budget", type=int, default=int(os.environ.get("EQUIVALENCE_BUDGET_S", "600")))
    args = parser.parse_args()

    threads = int(os.environ.get("THREADS", "8"))
    quoted = ", ".join(f"'{os.path.abspath(lib)}'" for lib in args.libs)
    clocks = ", ".join(f"'{clock}'" for clock in args.clocks)
    job = f"""input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{quoted}]
mode: replace
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{as_map(args.constants)}}}
reset: {{{as_map(args.resets)}}}
reset_cycles: 4
hints: ['stages']
threads: {threads}
budget_wall_s: {args.budget}
"""
    with open(os.path.join(args.folder, "job.yml"), "w") as handle:
        handle.write(job)
    print(f"wrote {args.folder}/job.yml")


if __name__ == "__main__":
    main()
