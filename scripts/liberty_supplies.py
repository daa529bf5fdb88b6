#!/usr/bin/env python3
"""Supply pins of the block's Liberty view: voltage map, pg_pin groups and related pins."""

import argparse
import re
import sys
from pathlib import Path

POWER = "VDD"
GROUND = "VSS"
PG_TYPES = {POWER: "primary_power", GROUND: "primary_ground"}
RELATED = {"related_power_pin": POWER, "related_ground_pin": GROUND}

HEADER = re.compile(r"^(\s*)(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
VOLTAGE_MAP = re.compile(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;\s*$')
COMMENT = re.compile(r"/\*.*?\*/")


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, name, index, indent, parent):
        self.kind = kind
        self.name = name
        self.index = index
        self.indent = indent
        self.parent = parent
        self.children = []
        self.lines = []
        self.end = None

    def attributes(self, lines):
        found = {}
        for index in self.lines:
            match = ATTRIBUTE.match(lines[index])
            if match:
                found[match.group(1)] = match.group(2).strip('"')
        return found


class View:
    """The one library and the one cell of a view, with its pg_pins, pins and voltage map."""

    def __init__(self, lines, path):
        self.lines = lines
        self.path = path
        root = Group("file", "", -1, "", None)
        stack = [root]
        for index, line in enumerate(lines):
            code = COMMENT.sub("", line)
            if "/*" in code or "*/" in code:
                raise Fault(f"{path}:{index + 1}: a comment over several lines: {line.strip()}")
            header = HEADER.match(code)
            if header:
                indent, kind, name = header.groups()
                group = Group(kind, name.strip().strip('"'), index, indent, stack[-1])
                stack[-1].children.append(group)
                stack.append(group)
            elif CLOSE.match(code):
                if len(stack) == 1:
                    raise Fault(f"{path}:{index + 1}: a closing brace outside every group")
                stack.pop().end = index
            elif "{" in code or "}" in code:
                raise Fault(f"{path}:{index + 1}: cannot read the group of: {line.strip()}")
            else:
                stack[-1].lines.append(index)
        if len(stack) != 1:
            raise Fault(f"{path}: {len(stack) - 1} groups are not closed at the end of the file")

        libraries = [group for group in root.children if group.kind == "library"]
        if len(libraries) != 1:
            raise Fault(f"{path}: {len(libraries)} library groups, not one")
        self.library = libraries[0]
        cells = [group for group in self.library.children if group.kind == "cell"]
        if len(cells) != 1:
            raise Fault(f"{path}: {len(cells)} cell groups, not one")
        self.cell = cells[0]

        self.voltages = {}
        for index in self.library.lines:
            match = VOLTAGE_MAP.match(lines[index])
            if match:
                self.voltages[match.group(1)] = float(match.group(2))
            elif "voltage_map" in lines[index]:
                raise Fault(f"{path}:{index + 1}: cannot read the voltage map entry: {lines[index].strip()}")

        self.pg_pins = {group.name: group for group in self.cell.children if group.kind == "pg_pin"}
        self.pins = []
        self.collect_pins(self.cell)
        if not self.pins:
            raise Fault(f"{path}: cell {self.cell.name} has no pin groups")

    def collect_pins(self, group):
        for child in group.children:
            if child.kind == "pin":
                self.pins.append(child)
            elif child.kind in ("bus", "bundle"):
                self.collect_pins(child)


def supply_lines(view, voltage):
    """Lines to insert, by the index of the line that they follow, and what was kept or added."""
    inserts = {}
    done = []
    lines = view.lines

    step = view.library.indent + "  "
    for net, volts in ((POWER, voltage), (GROUND, 0.0)):
        found = view.voltages.get(net)
        if found is None:
            inserts.setdefault(view.library.index, []).append(f'{step}voltage_map("{net}", {volts:.2f});')
            done.append(f"voltage_map {net} {volts:g} V added")
        elif abs(found - volts) > 1e-6:
            raise Fault(f"{view.path}: voltage_map {net} is {found:g} V, not {volts:g} V")
        else:
            done.append(f"voltage_map {net} {volts:g} V kept")

    others = sorted(set(view.pg_pins) - set(PG_TYPES))
    if others:
        raise Fault(f"{view.path}: pg_pin {', '.join(others)} is no supply of the block")
    step = view.cell.indent + "  "
    for net, pg_type in PG_TYPES.items():
        group = view.pg_pins.get(net)
        if group is None:
            inserts.setdefault(view.cell.index, []).extend([
                f'{step}pg_pin("{net}") {{',
                f"{step}  pg_type : {pg_type};",
                f'{step}  voltage_name : "{net}";',
                f"{step}}}",
            ])
            done.append(f"pg_pin {net} added")
            continue
        attributes = group.attributes(lines)
        if attributes.get("pg_type") != pg_type or attributes.get("voltage_name") != net:
            raise Fault(f"{view.path}:{group.index + 1}: pg_pin {net} has pg_type {attributes.get('pg_type')} and "
                        f"voltage_name {attributes.get('voltage_name')}, not {pg_type} and {net}")
        done.append(f"pg_pin {net} kept")

    added = 0
    for pin in view.pins:
        attributes = pin.attributes(lines)
        for attribute, net in RELATED.items():
            value = attributes.get(attribute)
            if value is None:
                inserts.setdefault(pin.index, []).append(f'{pin.indent}  {attribute} : "{net}";')
                added += 1
            elif value != net:
                raise Fault(f"{view.path}:{pin.index + 1}: pin {pin.name} has {attribute} {value}, not {net}")
    done.append(f"{added} related pins added on {len(view.pins)} pins")
    return inserts, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="the view as the router wrote it")
    parser.add_argument("out", help="the view with its supply pins")
    parser.add_argument("--voltage", type=float, required=True, help=f"{POWER} at the view's corner, in V")
    args = parser.parse_args()

    try:
        text = Path(args.model).read_text()
    except OSError as error:
        print(f"liberty_supplies: cannot read {args.model}: {error.strerror}")
        return 1
    try:
        view = View(text.splitlines(), args.model)
        inserts, done = supply_lines(view, args.voltage)
    except Fault as fault:
        print(f"liberty_supplies: FAIL {fault}")
        return 1

    out = []
    for index, line in enumerate(view.lines):
        out.append(line)
        out.extend(inserts.get(index, []))
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"liberty_supplies: {args.out}: {', '.join(done)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
