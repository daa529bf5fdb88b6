#!/usr/bin/env python3
"""A DEF of a routed layout with only its macros, clock cells and clock nets, for a picture."""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?;\s*$", re.M)
CLOCK_CELL = re.compile(r"^(sg13g2_slgcp_1|sg13g2_buf_\d+|sg13g2_inv_\d+)$")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"clock_def: no {name} section")
    return start.start(), start.end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    net_head, net_body, net_end = section(text, "NETS")
    nets = [entry for entry in re.split(r"\n(?=    - )", text[net_body:net_end]) if entry.strip()]
    clock_nets = [entry.rstrip() for entry in nets if "+ USE CLOCK" in entry]
    on_clock = set()
    for entry in clock_nets:
        on_clock.update(re.findall(r"\( (\S+) \S+ \)", entry.split("+", 1)[0]))
    if not clock_nets:
        sys.exit("clock_def: the layout has no clock net")

    comp_head, comp_body, comp_end = section(text, "COMPONENTS")
    kept = []
    gates = 0
    for match in COMPONENT.finditer(text[comp_body:comp_end]):
        name, cell = match.group(1), match.group(2)
        if cell.startswith("RM_") or (name in on_clock and CLOCK_CELL.match(cell)):
            kept.append(match.group(0).strip())
            gates += cell == "sg13g2_slgcp_1"
    kept_names = {line.split()[1] for line in kept}

    # Clock nets keep their wires and only the pins of kept cells.
    trimmed = []
    for entry in clock_nets:
        head, _, rest = entry.partition("+")
        pins = [pin for pin in re.findall(r"\( (\S+ \S+) \)", head)
                if pin.split()[0] in kept_names or pin.startswith("PIN ")]
        name = head.split()[1]
        trimmed.append(f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + "\n      +" + rest)

    lines = [line for line in text[:comp_head].splitlines() if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID "))]
    out = "\n".join(lines) + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(f"    {line}" for line in kept)
    out += f"\nEND COMPONENTS\nNETS {len(trimmed)} ;\n" + "\n".join(trimmed) + "\nEND NETS\nEND DESIGN\n"
    Path(args.out).write_text(out)
    print(f"clock_def: {len(kept)} components ({gates} gates), {len(trimmed)} clock nets")


if __name__ == "__main__":
    main()
