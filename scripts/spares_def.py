#!/usr/bin/env python3
"""Write a DEF of the macros and the spare cells, for a picture of the spare groups."""

import re
import sys


def main():
    source_def, out_def = sys.argv[1:3]
    header, kept = [], []
    spares = 0
    inside = False
    statement = ""
    with open(source_def) as handle:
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
                if master.startswith("fake") or re.match(r"spare_\d+_", name):
                    kept.append(statement)
                    spares += not master.startswith("fake")
            statement = ""
    if not spares:
        print("no spare cell in the DEF", file=sys.stderr)
        return 1
    with open(out_def, "w") as handle:
        handle.writelines(header)
        handle.write(f"COMPONENTS {len(kept)} ;\n")
        handle.writelines(kept)
        handle.write("END COMPONENTS\nEND DESIGN\n")
    print(f"{spares} spare cells, with the macros, in {out_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
