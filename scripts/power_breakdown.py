#!/usr/bin/env python3
"""Power of a sign-off run by unit, class, clock subtree and register bank."""

import argparse
import collections
import csv
import re
import sys

import numpy as np

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)$')
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
FLOP = re.compile(r'^sg13g2_s?dfrbpq?_\d$')
GATE = "sg13g2_slgcp_1"
TREE = re.compile(r'^sg13g2_(buf|inv|dlygate\w*)_\d+$')
CLOCKS = ("clk", "pclk")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Cells and pin connections of a flat Verilog netlist."""
    cells, pins, loads, drivers = {}, {}, collections.defaultdict(list), {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match:
            continue
        cell, name = match.group(1), clean(match.group(2))
        cells[name] = cell
        connections = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        pins[name] = connections
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path} has no cells")
    return cells, pins, loads, drivers


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        elif line.startswith("set \"::so::activity"):
            fail(f"{path}: unreadable line {line[:80]}")
    if "clk" not in activity or "pclk" not in activity:
        fail(f"{path} has no activity of the clock ports")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    if not power:
        fail(f"{path} has no instances")
    return power


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("spare_"):
        return "spares"
    return head if head.startswith("u_") else "top"


def clock_trees(cells, pins, loads):
    """Each tree cell and each clock sink, with its root clock and the gate above it."""
    owner, sinks = {}, {}
    for root in CLOCKS:
        frontier = [(root, root, "free")]
        while frontier:
            net, clock, gate = frontier.pop()
            for inst, pin in loads.get(net, []):
                cell = cells[inst]
                if cell == GATE and pin == "CLK":
                    name = inst.rsplit(".u_cell", 1)[0]
                    owner[inst] = (clock, name, "gate")
                    frontier.append((pins[inst]["GCLK"], clock, name))
                elif TREE.match(cell) and pin == "A":
                    owner[inst] = (clock, gate, "tree")
                    output = pins[inst].get("X", pins[inst].get("Y"))
                    if output:
                        frontier.append((output, clock, gate))
                elif pin in ("CLK", "A_CLK"):
                    sinks[inst] = (clock, gate)
    return owner, sinks


def tree_sinks(inst, pins, cells, loads, memo):
    """Sinks below a tree cell, by unit."""
    if inst in memo:
        return memo[inst]
    found = collections.Counter()
    output = pins[inst].get("X", pins[inst].get("Y", pins[inst].get("GCLK")))
    for load, pin in loads.get(output, []):
        cell = cells[load]
        if (TREE.match(cell) and pin == "A") or (cell == GATE and pin == "CLK"):
            found.update(tree_sinks(load, pins, cells, loads, memo))
        elif pin in ("CLK", "A_CLK"):
            found[unit_of(load)] += 1
    memo[inst] = found
    return found


def estimate(path, rows, subtree):
    """Saving of gating each measure's banks by their own enables.

    A bank's gate is taken to open in twice the share of cycles in which its
    most active bit changes (a load of new data flips about half the bits),
    never more than its clock opens today. The clock pins and the tree below
    them save in proportion, and each gate with its buffer costs about what a
    free flop's clock pin draws.
    """
    tree_per_sink = {key: value["tree"] / value["sinks"] for key, value in subtree.items() if value["sinks"]}
    lines = ["Estimated saving of each measure (mW)",
             f"  {'measure':34s} {'banks':>5s} {'flops':>6s} {'pins':>7s} {'tree':>7s} {'open':>6s} {'gated':>6s} {'saving':>7s}"]
    total = 0.0
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: want a name, a pattern and a gate count")
        name, pattern, gates = words[0], re.compile(words[1]), int(words[2])
        chosen = [row for row in rows if pattern.search(row[0])]
        if not chosen:
            fail(f"{path}:{number}: {words[1]} matches no bank")
        flops = sum(row[3] for row in chosen)
        pins = sum(row[5] for row in chosen)
        tree = sum(row[3] * tree_per_sink.get((row[1], row[2]), 0.0) for row in chosen)
        before = sum(row[3] * row[6] for row in chosen) / flops
        after = sum(row[3] * min(row[6], 2 * row[7]) for row in chosen) / flops
        cost = gates * 2 * 4.0e-6
        saving = (pins + tree) * (1 - after / before) - cost
        total += saving
        lines.append(f"  {name:34s} {len(chosen):5d} {flops:6d} {pins * 1e3:7.3f} {tree * 1e3:7.3f} {before:6.3f} "
                     f"{after:6.3f} {saving * 1e3:7.3f}")
    lines.append(f"  {'all':34s} {'':5s} {'':6s} {'':7s} {'':7s} {'':6s} {'':6s} {total * 1e3:7.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="the routed Verilog netlist that the run read")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--tsv", help="register banks as a table")
    parser.add_argument("--plan", help="measures to estimate: name, then a pattern of the banks it gates")
    args = parser.parse_args()

    cells, pins, loads, drivers = read_netlist(args.netlist)
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    power = read_power(f"{args.run}/power/instances.tsv")
    clock_rate = {clock: activity[clock] / 2 for clock in CLOCKS}
    missing = [name for name in power if name not in cells and not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    owner, sinks = clock_trees(cells, pins, loads)
    memo = {}

    # Register internal power against clock, D and Q toggle rates, fitted per cell
    flops = [name for name, cell in cells.items() if FLOP.match(cell) and name in power]
    clock_pin = {}
    fits = {}
    for cell in sorted({cells[name] for name in flops}):
        group = [name for name in flops if cells[name] == cell]
        rates = np.array([[activity.get(f"{name}.CLK", 0.0), activity.get(f"{name}.D", 0.0),
                           activity.get(f"{name}.Q", 0.0)] for name in group])
        internal = np.array([power[name][1] for name in group])
        used = rates[:, 0] > 0
        if used.sum() < 10:
            fail(f"too few clocked {cell} to fit")
        coefficients, *_ = np.linalg.lstsq(rates[used], internal[used], rcond=None)
        predicted = rates[used] @ coefficients
        residual = internal[used] - predicted
        r2 = 1 - (residual ** 2).sum() / ((internal[used] - internal[used].mean()) ** 2).sum()
        fits[cell] = (coefficients, r2, int(used.sum()))
        for name, rate in zip(group, rates):
            clock_pin[name] = min(power[name][1], max(0.0, coefficients[0] * rate[0]))

    # Classes by unit
    table = collections.defaultdict(lambda: collections.Counter())
    subtree = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name in owner:
            clock, gate, kind = owner[name]
            below = tree_sinks(name, pins, cells, loads, memo)
            unit = below.most_common(1)[0][0] if below else "none"
            if kind == "tree" and len(below) > 1:
                unit = "trunk"
            table[unit]["clock gates" if kind == "gate" else "clock tree"] += total
            subtree[(clock, gate)]["gate" if kind == "gate" else "tree"] += total
            subtree[(clock, gate)]["cells"] += 1
        elif cell.startswith("RM_"):
            table[unit_of(name)]["SRAM"] += total
        elif name in clock_pin:
            table[unit_of(name)]["register clock pins"] += clock_pin[name]
            table[unit_of(name)]["register data"] += total - clock_pin[name]
        else:
            table[unit_of(name)]["logic"] += total
    for name, (clock, gate) in sinks.items():
        subtree[(clock, gate)]["sinks"] += 1
        if name in clock_pin:
            subtree[(clock, gate)]["register clock pins"] += clock_pin[name]

    classes = ["clock tree", "clock gates", "register clock pins", "register data", "logic", "SRAM"]
    grand = sum(sum(row.values()) for row in table.values())
    lines = [f"power_breakdown: {grand * 1e3:.3f} mW in {len(power)} instances of {args.run}", ""]
    lines.append("Register internal power fit (W per toggle per second of CLK, D, Q)")
    for cell, (coefficients, r2, count) in fits.items():
        lines.append(f"  {cell:20s} {count:6d} flops  CLK {coefficients[0]:.3e}  D {coefficients[1]:.3e}  "
                     f"Q {coefficients[2]:.3e}  R2 {r2:.3f}")
    lines.append("")
    lines.append("By unit and class (mW)")
    lines.append(f"  {'unit':16s}" + "".join(f"{name:>21s}" for name in classes) + f"{'total':>10s}")
    totals = collections.Counter()
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        totals.update(row)
        lines.append(f"  {unit:16s}" + "".join(f"{row[name] * 1e3:21.3f}" for name in classes)
                     + f"{sum(row.values()) * 1e3:10.3f}")
    lines.append(f"  {'all':16s}" + "".join(f"{totals[name] * 1e3:21.3f}" for name in classes) + f"{grand * 1e3:10.3f}")
    lines.append("")
    lines.append("Clock network by root and gate (mW; open is the share of root cycles in which the gate passes an edge)")
    for (clock, gate), row in sorted(subtree.items(), key=lambda item: -item[1]["tree"]):
        open_share = 1.0
        if gate != "free":
            output = pins[f"{gate}.u_cell"]["GCLK"]
            open_share = activity.get(f"{gate}.u_cell.GCLK", activity.get(output, 0.0)) / 2 / clock_rate[clock]
        lines.append(f"  {clock:5s} {gate:18s} open {open_share:5.3f}  tree {row['tree'] * 1e3:7.3f}  "
                     f"gate {row['gate'] * 1e3:6.3f}  cells {int(row['cells']):5d}  sinks {int(row['sinks']):5d}  "
                     f"register clock pins {row['register clock pins'] * 1e3:7.3f}")
    lines.append("")

    # Register banks: a register's name without its last index
    banks = collections.defaultdict(list)
    for name in flops:
        base = re.sub(r"\$.*$", "", name)
        banks[re.sub(r"(\[\d+\])$", "", base)].append(name)
    rows = []
    for bank, names in banks.items():
        clock = sinks.get(names[0], ("clk", "free"))[0]
        rate = clock_rate[clock]
        share = [activity.get(f"{name}.CLK", 0.0) / 2 / rate for name in names]
        changes = [activity.get(f"{name}.Q", 0.0) / rate for name in names]
        rows.append((bank, clock, sinks.get(names[0], ("", "free"))[1], len(names),
                     sum(power[name][1] + power[name][2] + power[name][3] for name in names),
                     sum(clock_pin[name] for name in names), max(share), max(changes), sum(changes) / len(names)))
    rows.sort(key=lambda row: -row[5])
    lines.append("Register banks by clock-pin power (clock: share of cycles its clock pin ticks; change: share of "
                 "cycles a bit takes a new value, the bank's most active bit and the mean)")
    lines.append(f"  {'bank':58s} {'clock':5s} {'gate':15s} {'flops':>5s} {'total mW':>9s} {'pins mW':>8s} "
                 f"{'clock':>6s} {'change':>7s} {'mean':>7s}")
    for bank, clock, gate, count, total, pin, share, change, mean in rows:
        lines.append(f"  {bank:58s} {clock:5s} {gate:15s} {count:5d} {total * 1e3:9.3f} {pin * 1e3:8.3f} "
                     f"{share:6.3f} {change:7.4f} {mean:7.4f}")
    if args.plan:
        lines.extend(estimate(args.plan, rows, subtree))
    open(args.out, "w").write("\n".join(lines) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("bank\tclock\tgate\tflops\ttotal_mw\tclock_pins_mw\tclock_share\tchange_max\tchange_mean\n")
            for row in rows:
                handle.write("\t".join([row[0], row[1], row[2], str(row[3])] +
                                       [f"{value:.6g}" for value in (row[4] * 1e3, row[5] * 1e3) + row[6:]]) + "\n")
    print(f"power_breakdown: {grand * 1e3:.3f} mW, {len(rows)} register banks, report {args.out}")


if __name__ == "__main__":
    main()
