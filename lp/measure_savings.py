#!/usr/bin/env python3
"""Each measure's clock power before and after, from two power breakdowns."""

import argparse
import re
import sys

MEASURE = re.compile(r"^\s+(\S+)\s+\d+\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
SUBTREE = re.compile(r"^\s+(\S+)\s+(\S+)\s+open (\S+)\s+tree\s+(\S+)\s+gate\s+(\S+)\s+cells\s+(\d+)\s+sinks\s+(\d+)\s+"
                     r"register clock pins\s+(\S+)$")


def block(lines, title):
    for number, line in enumerate(lines):
        if line.startswith(title):
            found = []
            for row in lines[number + 1:]:
                if not row.strip():
                    break
                found.append(row)
            return found
    sys.exit(f"measure_savings: no section '{title}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="breakdown of release 1.3's run, with the measures' estimate")
    parser.add_argument("--after", required=True, help="breakdown of release 2.0's run")
    parser.add_argument("--gates", required=True, help="measure name and pattern of its gates in release 2.0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = {}
    for row in block(open(args.before).read().split("\n"), "Estimated saving")[1:]:
        match = MEASURE.match(row)
        if match:
            name, pins, tree, open_before, _, estimate = match.groups()
            before[name] = (float(pins) + float(tree), float(open_before), float(estimate))
    subtrees = []
    for row in block(open(args.after).read().split("\n"), "Clock network"):
        match = SUBTREE.match(row)
        if not match:
            sys.exit(f"measure_savings: unreadable subtree line: {row.strip()}")
        subtrees.append(match.groups())

    lines = [f"{'measure':22s} {'gates':>5s} {'before':>7s} {'after':>7s} {'saved':>7s} {'estimate':>8s} "
             f"{'open before':>11s} {'open after':>10s}"]
    total_saved = total_estimate = 0.0
    for number, line in enumerate(open(args.gates), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, pattern = line.split()
        if name not in before:
            sys.exit(f"measure_savings: {args.gates}:{number}: {name} has no estimate in {args.before}")
        chosen = [row for row in subtrees if re.match(pattern, row[1])]
        if not chosen:
            sys.exit(f"measure_savings: {args.gates}:{number}: {pattern} matches no gate")
        sinks = sum(int(row[6]) for row in chosen)
        after = sum(float(row[3]) + float(row[4]) + float(row[7]) for row in chosen)
        share = sum(float(row[2]) * int(row[6]) for row in chosen) / sinks
        power, open_before, estimate = before[name]
        total_saved += power - after
        total_estimate += estimate
        lines.append(f"{name:22s} {len(chosen):5d} {power:7.3f} {after:7.3f} {power - after:7.3f} {estimate:8.3f} "
                     f"{open_before:11.3f} {share:10.3f}")
    lines.append(f"{'all':22s} {'':5s} {'':7s} {'':7s} {total_saved:7.3f} {total_estimate:8.3f}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
