#!/usr/bin/env python3
"""Write a DEF of the macros and the cells that an ECO added, for its picture."""

import re
import sys


def component_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    eco_def, frozen_def, out_def = sys.argv[1:4]
    frozen = component_names(frozen_def)
    kept = []
    added = 0
    header = []
    inside = False
    statement = ""
    with open(eco_def) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                if line.startswith(("NETS ", "SPECIALNETS ", "PINS ")):
                    break
                header.append(line)
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match:
                name, master = match.groups()
                is_macro = master.startswith("fake")
                is_new = name not in frozen and not re.match(r"(FILLER|DECAP|TAPCELL)", master)
                if is_macro or is_new:
                    kept.append(statement)
                    added += is_new
            statement = ""
    if not kept:
        print("no component kept", file=sys.stderr)
        return 1
    with open(out_def, "w") as handle:
        handle.writelines(header)
        handle.write(f"COMPONENTS {len(kept)} ;\n")
        handle.writelines(kept)
        handle.write("END COMPONENTS\nEND DESIGN\n")
    print(f"{added} cells that the ECO added, with the macros, in {out_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
