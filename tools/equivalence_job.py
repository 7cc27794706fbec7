#!/usr/bin/env python3
"""Write the job file of the equivalence check."""

import os
import sys


def main():
    top, folder, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    threads = int(os.environ.get("THREADS", "8"))
    quoted = ", ".join(f"'{os.path.abspath(lib)}'" for lib in libs)
    job = f"""input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0}}
reset: {{rst_n: 0, ring_rst_n: 0}}
reset_cycles: 4
hints: ['stages']
threads: {threads}
budget_wall_s: 600
"""
    with open(os.path.join(folder, "job.yml"), "w") as handle:
        handle.write(job)
    print(f"wrote {folder}/job.yml")


if __name__ == "__main__":
    main()
