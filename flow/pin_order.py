#!/usr/bin/env python3
"""Write the pin table of a released abstract (each signal pin's edge, layer
and rectangle, in order along its edge), or hold a layout or an abstract to
that table: the same pins on the same edges, layers and sizes, in the same
order along each edge."""

import argparse
import hashlib
import re
import sys


def read_pins(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("pin_order: the abstract has no SIZE")
    width, height = map(float, size.groups())
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shape = re.search(r"PORT\s+LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not shape:
            sys.exit(f"pin_order: pin {name} has no rectangle")
        layer = shape.group(1)
        x1, y1, x2, y2 = map(float, shape.groups()[1:])
        if y2 >= height - 1e-3:
            edge = "north"
        elif y1 <= 1e-3:
            edge = "south"
        elif x1 <= 1e-3:
            edge = "west"
        elif x2 >= width - 1e-3:
            edge = "east"
        else:
            sys.exit(f"pin_order: pin {name} lies on no edge")
        pins.append((edge, name, layer, x1, y1, x2, y2))
    if not pins:
        sys.exit("pin_order: the abstract has no signal pins")
    return width, height, pins


def read_def_pins(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit("pin_order: the DEF has no units, die area or pins")
    scale = int(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = []
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        name, _, body = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if not (shape and place):
            sys.exit(f"pin_order: pin {name} of the DEF is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin_order: pin {name} is placed {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x1, y1, x2, y2 = (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale
        edge = ("north" if y2 >= height - 1e-3 else "south" if y1 <= 1e-3 else
                "west" if x1 <= 1e-3 else "east" if x2 >= width - 1e-3 else "inside")
        pins.append((edge, name.replace("\\", ""), shape.group(1), x1, y1, x2, y2))
    return width, height, pins


def along(pin):
    edge, name, layer, x1, y1, x2, y2 = pin
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def read_table(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        edge, order, name, layer, *box = line.rstrip("\n").split("\t")
        rows.append((edge, name, layer, *map(float, box)))
    if not rows:
        sys.exit(f"pin_order: {path} holds no pins")
    return rows


def check(table, pins):
    """Faults of a layout's pins against the table, and each edge's shift."""
    faults = []
    placed = {pin[1]: pin for pin in pins}
    released = {row[1]: row for row in table}
    for name in sorted(set(released) - set(placed)):
        faults.append(f"pin {name} of the table is missing")
    for name in sorted(set(placed) - set(released)):
        faults.append(f"pin {name} is not in the table")
    for name in sorted(set(placed) & set(released)):
        new, old = placed[name], released[name]
        if new[0] != old[0]:
            faults.append(f"pin {name} is on the {new[0]} edge, release table {old[0]}")
        if new[2] != old[2]:
            faults.append(f"pin {name} is on {new[2]}, release table {old[2]}")
        if abs((new[5] - new[3]) - (old[5] - old[3])) > 1e-3 or abs((new[6] - new[4]) - (old[6] - old[4])) > 1e-3:
            faults.append(f"pin {name} is {new[5] - new[3]:.3f} x {new[6] - new[4]:.3f} um, "
                          f"release table {old[5] - old[3]:.3f} x {old[6] - old[4]:.3f}")
    shifts = {}
    for edge in ("north", "south", "west", "east"):
        old_order = [row[1] for row in sorted((row for row in table if row[0] == edge), key=along)]
        new_order = [pin[1] for pin in sorted((pin for pin in pins if pin[0] == edge), key=along)]
        if old_order != new_order:
            for index, (old, new) in enumerate(zip(old_order, new_order)):
                if old != new:
                    faults.append(f"{edge} edge: place {index + 1} holds {new}, release table {old}")
                    break
            else:
                faults.append(f"{edge} edge holds {len(new_order)} pins, release table {len(old_order)}")
        moves = [along(placed[name]) - along(released[name]) for name in new_order if name in released]
        if moves:
            shifts[edge] = (len(moves), min(moves), max(moves))
    return faults, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a released abstract (LEF), or with --check a DEF or LEF")
    parser.add_argument("--release", help="the release whose abstract is read")
    parser.add_argument("--out", help="the table to write")
    parser.add_argument("--check", metavar="TABLE", help="hold the source to this table")
    parser.add_argument("--swap", metavar="PIN,PIN", help="swap two pins' places first, for the self-test")
    args = parser.parse_args()

    if args.check:
        text = open(args.source).read()
        width, height, pins = (read_def_pins(text) if args.source.endswith(".def") else read_pins(text))
        if args.swap:
            first, second = args.swap.split(",")
            found = {pin[1]: index for index, pin in enumerate(pins) if pin[1] in (first, second)}
            if len(found) != 2:
                sys.exit(f"pin_order: the source lacks {first} or {second}")
            one, other = pins[found[first]], pins[found[second]]
            pins[found[first]] = (other[0], one[1], one[2], *other[3:])
            pins[found[second]] = (one[0], other[1], other[2], *one[3:])
            print(f"pin-order: {first} and {second} swapped in a copy of {args.source}")
        table = read_table(args.check)
        old_die = re.search(r"^# die ([\d.]+) ([\d.]+)", open(args.check).read(), re.M)
        faults, shifts = check(table, pins)
        if old_die:
            print(f"pin-order: outline {width:.3f} x {height:.3f} um, release table "
                  f"{float(old_die.group(1)):.3f} x {float(old_die.group(2)):.3f} um")
        for edge, (count, low, high) in shifts.items():
            print(f"pin-order: {edge} edge, {count} pins in order, moved {low:+.3f} to {high:+.3f} um along it")
        for fault in faults:
            print(f"pin-order: FAIL {fault}")
        print(f"pin-order: {'FAIL' if faults else 'PASS'}, {len(pins)} pins of {args.source} against {args.check}")
        sys.exit(1 if faults else 0)

    if not (args.release and args.out):
        parser.error("--release and --out are needed to write a table")
    raw = open(args.source, "rb").read()
    width, height, pins = read_pins(raw.decode())

    def edge_order(pin):
        return ("north", "south", "west", "east").index(pin[0]), along(pin)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/pin_order.py from release {args.release}'s abstract\n")
        out.write(f"# (SHA-256 {hashlib.sha256(raw).hexdigest()}), do not edit.\n")
        out.write(f"# die {width:.3f} {height:.3f}\n")
        out.write("# edge\torder\tpin\tlayer\tx1\ty1\tx2\ty2\n")
        order = {}
        for pin in sorted(pins, key=edge_order):
            edge = pin[0]
            order[edge] = order.get(edge, 0) + 1
            x1, y1, x2, y2 = pin[3:]
            out.write(f"{edge}\t{order[edge]}\t{pin[1]}\t{pin[2]}\t{x1:.3f}\t{y1:.3f}\t{x2:.3f}\t{y2:.3f}\n")
    print(f"pin_order: {len(pins)} pins of release {args.release}, " +
          ", ".join(f"{edge} {count}" for edge, count in order.items()))


if __name__ == "__main__":
    main()
