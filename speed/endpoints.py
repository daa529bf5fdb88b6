#!/usr/bin/env python3
"""Setup endpoints of clk by unit and by class, with a slack histogram."""

import argparse
import math
import re
import sys
from pathlib import Path

HEADER = "slack_ns\tstart_clock\tstartpoint\tendpoint"
TITLE = re.compile(r"^# clk period (\S+) ns, corner (\S+), layout (\S+)$")
CLOSING = re.compile(r"^# end, (\d+) paths$")
NAME = re.compile(r"^\S+$")
MACRO_KIND = re.compile(r"^RM_IHPSG13_1P_(\d+x\d+)_")
# Asynchronous set and reset pins, and the scan data pin, of the library's flops
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD"}
CLASS_ORDER = ["1024x64 reads", "256x64 reads", "256x16 reads", "SRAM inputs", "input ports",
               "output ports", "crossings", "reset release", "scan data"]


def fail(message):
    sys.exit(f"endpoints: {message}")


def read_macros(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tmaster":
        fail(f"{path} has no header line")
    kinds = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number} cannot be read: {line!r}")
        found = MACRO_KIND.match(fields[1])
        if not found:
            fail(f"{path} line {number}: no size in the master name {fields[1]}")
        kinds[fields[0]] = found.group(1)
    if not kinds:
        fail(f"{path} lists no macro")
    return kinds


def read_endpoints(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3:
        fail(f"{path} is cut short")
    title = TITLE.match(lines[0])
    if not title:
        fail(f"{path} line 1 cannot be read: {lines[0]!r}")
    if lines[1] != HEADER:
        fail(f"{path} line 2 is not the header: {lines[1]!r}")
    # The closing line counts the paths, so a table cut at a line end fails too.
    closing = CLOSING.match(lines[-1])
    if not closing or int(closing.group(1)) != len(lines) - 3:
        fail(f"{path} does not end with the count of its {len(lines) - 3} paths: {lines[-1]!r}")
    worst = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            slack = float(fields[0])
            if not math.isfinite(slack) or not all(NAME.match(field) for field in fields[1:]):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line!r}")
        clock, start, end = fields[1:]
        # An endpoint in two path groups counts once, at its worse slack.
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, clock, start)
    if not worst:
        fail(f"{path} lists no endpoint")
    return title.groups(), worst


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else None


def unit_of(name):
    inst = instance(name)
    return inst.split(".", 1)[0] if inst else "ports"


def classify(end, clock, start, kinds):
    if instance(start) in kinds:
        return f"{kinds[instance(start)]} reads"
    if instance(end) in kinds:
        return "SRAM inputs"
    if instance(end) is None:
        return "output ports"
    pin = end.rsplit("/", 1)[1]
    if pin in RESET_PINS:
        return "reset release"
    # The timer checks the scan data pins in functional mode too.
    if pin in SCAN_PINS:
        return "scan data"
    if clock != "clk":
        return "crossings"
    if instance(start) is None:
        return "input ports"
    unit = unit_of(end)
    if any(inst.startswith(unit + ".") for inst in kinds):
        return "logic in SRAM wrappers"
    if unit.startswith("u_cg_"):
        return "logic in unit clock gates"
    return f"logic in {unit}"


def figures(slacks):
    failing = [slack for slack in slacks if slack < 0]
    return len(slacks), len(failing), min(slacks), sum(failing)


def table(title, rows, key_width):
    lines = [title, "", f"{'':<{key_width}} {'endpoints':>9} {'failing':>7} {'WNS ns':>8} {'TNS ns':>9}"]
    for key, slacks in rows:
        count, failing, worst, total = figures(slacks)
        lines.append(f"{key:<{key_width}} {count:>9} {failing:>7} {worst:>8.3f} {total:>9.3f}")
    return lines


def histogram(slacks, width, top):
    low = math.floor(min(slacks) / width + 1e-9)
    high = math.ceil(top / width - 1e-9)
    counts = [0] * max(high - low, 0)
    above = 0
    for slack in slacks:
        index = math.floor(slack / width + 1e-9) - low
        if index >= len(counts):
            above += 1
        else:
            counts[index] += 1
    scale = max(counts + [1]) / 50
    lines = [f"Slack histogram, {width:g} ns bins", "", f"{'from ns':>8} {'to ns':>7} {'endpoints':>9}"]
    for index, count in enumerate(counts):
        start = (low + index) * width
        lines.append(f"{start:>8.1f} {start + width:>7.1f} {count:>9} {'#' * math.ceil(count / scale)}")
    lines.append(f"{top:>8.1f} {'up':>7} {above:>9}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="endpoint table of the layout session")
    parser.add_argument("--macros", required=True, help="macro instances and masters of the layout")
    parser.add_argument("--out", required=True, help="summary to write")
    parser.add_argument("--worst", required=True, help="worst endpoint of each class, for the path report")
    parser.add_argument("--bin", type=float, default=0.1, help="histogram bin in ns")
    parser.add_argument("--top", type=float, default=1.0, help="histogram bins end here, in ns")
    args = parser.parse_args()

    kinds = read_macros(args.macros)
    (period, corner, layout), worst = read_endpoints(args.endpoints)

    by_class, by_unit = {}, {}
    worst_of_class = {}
    for end, (slack, clock, start) in worst.items():
        name = classify(end, clock, start, kinds)
        by_class.setdefault(name, []).append(slack)
        by_unit.setdefault(unit_of(end), []).append(slack)
        if name not in worst_of_class or slack < worst_of_class[name][0]:
            worst_of_class[name] = (slack, end)

    order = [name for name in CLASS_ORDER if name in by_class]
    order += sorted(name for name in by_class if name not in CLASS_ORDER)
    slacks = [entry[0] for entry in worst.values()]
    count, failing, wns, tns = figures(slacks)

    lines = [f"Setup at clk endpoints, clk period {period} ns, {corner} corner, {layout}",
             f"endpoints {count}, failing {failing}, WNS {wns:.3f} ns, TNS {tns:.3f} ns", ""]
    lines += table("By class", [(name, by_class[name]) for name in order], 24) + [""]
    lines += table("By unit", sorted(by_unit.items()), 24) + [""]
    lines += histogram(slacks, args.bin, args.top)
    Path(args.out).write_text("\n".join(lines) + "\n")

    worst_lines = ["class\tslack_ns\tendpoint"]
    for name in order:
        slack, end = worst_of_class[name]
        worst_lines.append(f"{name}\t{slack:.3f}\t{end}")
    Path(args.worst).write_text("\n".join(worst_lines) + "\n")
    print(f"endpoints: {count} endpoints, {failing} failing, WNS {wns:.3f} ns, TNS {tns:.3f} ns, "
          f"{len(order)} classes")


if __name__ == "__main__":
    main()
