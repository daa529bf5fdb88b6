#!/usr/bin/env python3
"""Load gate counts of the gate watch, added up over the bench's runs."""

import argparse
import sys
from pathlib import Path

COLUMNS = ["edges", "ticks", "loads", "closed", "extra", "missing", "missing_at_loads", "unslotted"]


def read_table(path):
    gates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 + len(COLUMNS):
            raise SystemExit(f"gate totals: {path} line {number} has {len(fields)} fields")
        gates[fields[0]] = (fields[1], [int(value) for value in fields[2:]])
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", type=int, required=True, help="load gates that the design must have")
    parser.add_argument("tables", nargs="+", help="one table of the watch a run")
    args = parser.parse_args()

    failures = []
    totals = {}
    banks = {}
    for path in args.tables:
        if not Path(path).is_file():
            failures.append(f"{path} is missing")
            continue
        gates = read_table(path)
        if len(gates) != args.gates:
            failures.append(f"{path} lists {len(gates)} load gates, the design has {args.gates}")
        if totals and set(gates) != set(totals):
            failures.append(f"{path} lists other gates than {args.tables[0]}")
        for name, (bank, counts) in gates.items():
            banks.setdefault(bank, set()).add(name)
            sums = totals.setdefault(name, [0] * len(COLUMNS))
            for index, value in enumerate(counts):
                sums[index] += value

    # Every gate must have been loaded and closed in some run
    column = {name: index for index, name in enumerate(COLUMNS)}
    idle = [name for name, sums in totals.items() if sums[column["loads"]] == 0 or sums[column["closed"]] == 0]
    for name in idle:
        failures.append(f"{name} was never both loaded and closed in the {len(args.tables)} runs")
    for name, sums in totals.items():
        if sums[column["extra"]] or sums[column["missing"]]:
            failures.append(f"{name}: {sums[column['extra']]} extra, {sums[column['missing']]} missing")

    for bank, names in banks.items():
        sums = [sum(totals[name][index] for name in names) for index in range(len(COLUMNS))]
        share = sums[column["ticks"]] / max(sums[column["edges"]], 1)
        print(f"load gates {bank}: {len(names)} gates, open {share:.4f}, {sums[column['loads']]} loads, "
              f"{sums[column['closed']]} closed, {sums[column['extra']]} extra, {sums[column['missing']]} missing")
    unslotted = sum(sums[column["unslotted"]] for sums in totals.values())
    print(f"load gates: {len(totals)} gates in {len(banks)} banks over {len(args.tables)} runs, "
          f"{len(idle)} never both loaded and closed, {unslotted} loads outside a slot")

    for failure in failures[:20]:
        print(f"LOAD GATE TOTALS FAIL: {failure}")
    if failures:
        print(f"LOAD GATE TOTALS FAIL: {len(failures)} faults")
        return 1
    print(f"LOAD GATE TOTALS PASS: every one of the {len(totals)} load gates was loaded and closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
