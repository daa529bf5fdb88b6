#!/usr/bin/env python3
"""A DEF of the ECO's layout with only the macros and the new cells, for a picture."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start", required=True, help="the release's routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    start = Path(args.start).read_text()
    component = re.compile(r"^\s*- (\S+) (\S+) .*?;\s*$", re.M)
    old = {name for name, _ in component.findall(start.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0])}

    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    kept = []
    for match in component.finditer(body):
        name, cell = match.group(1), match.group(2)
        if cell.startswith("RM_") or (name not in old and not cell.startswith("sg13g2_fill")):
            kept.append(match.group(0).strip())
    lines = [line for line in head.splitlines() if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID "))]
    out = "\n".join(lines) + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(f"    {line}" for line in kept)
    out += "\nEND COMPONENTS\nEND DESIGN\n"
    Path(args.out).write_text(out)
    print(f"new_cells_def: {len(kept)} components, of which {sum(1 for line in kept if ' RM_' not in line)} new")


if __name__ == "__main__":
    main()
