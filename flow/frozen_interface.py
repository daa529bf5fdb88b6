#!/usr/bin/env python3
"""The block's interface in a layout: outline, pins, macros, power grid, the cells on its port nets and their wires.

A later layout that must keep a released abstract reads the release's
interface: the pins as a DEF of pins alone, and the port cells and port
wires as Tcl lists. With --against, the interface of a layout is compared
with a release's, part by part, and any difference fails.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
PARTS = ("outline", "pins", "macros", "grid", "cells", "wires")


class Unreadable(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return match


def statements(body):
    """The statements of a DEF section, each from its dash to its semicolon."""
    return [" ".join(item.split()) for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def tcl_word(word):
    return "{" + word + "}" if re.search(r"[\\\[\]{}$\" ]", word) else word


def wire_paths(routed, net):
    """The paths of a net's regular wiring: layer, rule or taper, and its points, vias and patches."""
    paths = []
    for piece in re.split(r"\s+(?:\+ ROUTED|NEW)\s+", " " + routed)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", piece)
        layer, items = tokens[0], []
        last = [None, None]
        index = 1
        # A tapered path keeps the default width on a net with a wider rule.
        rule = "rule"
        if tokens[1:2] == ["TAPER"]:
            rule = "taper"
            index = 2
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
                last = point[:]
                items.append(["p", *point, *values[2:3]])
            elif token == "RECT":
                index += 1
                items.append(["r", *tokens[index].strip("() ").split()])
            elif re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                items.append(["v", token])
            else:
                raise Unreadable(f"net {net} has '{token}', which this reader does not take")
            index += 1
        paths.append([layer, rule, items])
    return paths


def read_interface(path):
    text = Path(path).read_text()
    interface = {"text": text}
    interface["outline"] = {"die": re.search(r"^DIEAREA .*$", text, re.M).group(0)}
    pins = {}
    port_of = {}
    for item in statements(section(text, "PINS").group(1)):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            raise Unreadable(f"unreadable pin: {item[:60]}")
        # The abstract names no net, so a pin is its geometry and direction.
        pins[match.group(1)] = re.sub(r"\+ NET \S+ ", "", item)
        if "+ SPECIAL" not in item:
            port_of[match.group(2)] = match.group(1)
    interface["pins"] = pins
    components = {}
    macros = {}
    for item in statements(section(text, "COMPONENTS").group(1)):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if match:
            components[match.group(1)] = match.groups()[1:]
            if match.group(2).startswith("RM_"):
                macros[match.group(1)] = match.groups()[1:]
    interface["macros"] = macros
    grid = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    interface["grid"] = {}
    for item in statements(grid.group(1) if grid else ""):
        interface["grid"][item.split()[1]] = item
    cells = {}
    wires = {}
    rules = {}
    for item in statements(section(text, "NETS").group(1)):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*)", item)
        name, connections, rest = match.groups()
        if name not in port_of:
            continue
        port = port_of[name]
        found = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst == "PIN":
                continue
            found.append((*components.get(inst, ("unplaced", "-", "-", "-"))[:1], pin,
                          *components.get(inst, ("unplaced", "-", "-", "-"))[1:]))
        cells[port] = sorted(found)
        routed = re.search(r"\+ ROUTED.*", rest)
        wires[port] = wire_paths(routed.group(0), name) if routed else []
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", rest)
        rules[port] = rule.group(1) if rule else "-"
    interface["cells"] = cells
    interface["wires"] = {port: sorted(str(path) for path in paths) for port, paths in wires.items()}
    interface["paths"] = wires
    interface["rules"] = rules
    return interface


def write_pins(interface, out):
    header = [line for line in interface["text"].split("\n", 200)[:200] if line.split(" ")[0] in HEADER]
    Path(out).write_text("\n".join(header) + "\n\n" + section(interface["text"], "PINS").group(0) + "\nEND DESIGN\n")


def write_ports(interface, source, out):
    lines = []
    for port, cells in interface["cells"].items():
        if any(cell[0] == "unplaced" for cell in cells):
            raise Unreadable(f"a cell on port {port} is not placed")
        encoded_cells = " ".join("{" + " ".join(cell) + "}" for cell in cells)
        encoded_paths = " ".join("{" + f"{layer} {rule} " + " ".join("{" + " ".join(str(value) for value in step) + "}"
                                                                    for step in steps) + "}"
                                 for layer, rule, steps in interface["paths"][port])
        lines.append(f"{tcl_word(port)} {{{interface['rules'][port]} {{{encoded_cells}}} {{{encoded_paths}}}}}")
    Path(out).write_text(f"# Generated by flow/frozen_interface.py from {source}\n"
                         "# port {rule {{master pin x y orient} ...} {{layer rule|taper {p x y [ext]} {v via} {r rect} ...} ...}}\n"
                         "set frozen_ports {\n" + "\n".join(lines) + "\n}\n")
    print(f"frozen_interface: {len(lines)} port nets of {len(interface['pins'])} pins")


def compare(reference, layout, parts):
    faults = 0
    for part in parts:
        ours, theirs = layout[part], reference[part]
        differ = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
        for key in differ[:5]:
            print(f"frozen_interface: {part} {key}: {theirs.get(key, 'absent')} in the release, "
                  f"{ours.get(key, 'absent')} here"[:400])
        if differ:
            print(f"frozen_interface: FAIL {part}: {len(differ)} of {len(theirs)} differ")
            faults += 1
        else:
            print(f"frozen_interface: {part} equal ({len(theirs)})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a layout's DEF")
    parser.add_argument("--pins", help="write a DEF of the pins alone")
    parser.add_argument("--ports", help="write Tcl lists of the port cells and port wires")
    parser.add_argument("--against", help="the release's DEF to compare with")
    parser.add_argument("--parts", default=",".join(PARTS), help=f"parts to compare, of {','.join(PARTS)}")
    args = parser.parse_args()

    try:
        interface = read_interface(args.def_file)
        if args.pins:
            write_pins(interface, args.pins)
        if args.ports:
            write_ports(interface, args.def_file, args.ports)
        if args.against:
            parts = args.parts.split(",")
            unknown = set(parts) - set(PARTS)
            if unknown:
                raise Unreadable(f"no part {', '.join(sorted(unknown))}")
            if compare(read_interface(args.against), interface, parts):
                return 1
            print(f"frozen_interface: PASS, {args.def_file} keeps the interface of {args.against}")
    except (Unreadable, OSError) as error:
        print(f"frozen_interface: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
