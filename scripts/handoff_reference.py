#!/usr/bin/env python3
"""Hand-off SDC with the port budgets against sign-off's reference pins."""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\s")
CLOCK = re.compile(r"\s-clock\s+\[get_clocks\s+\{([^{}\s]+)\}\]")
REFERENCE = re.compile(r"(\s-reference_pin\s+\[get_pins\s+\{)([^{}\s]+)(\}\])")
CREATED = re.compile(r"^\s*create_clock\b.*?\s-name\s+(\S+)")


class Fault(Exception):
    pass


def read_references(path):
    """Clocks of the file, and for each clock its reference pins with their line counts."""
    try:
        lines = Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    created = set()
    pins = {}
    for number, line in enumerate(lines, 1):
        found = CREATED.match(line)
        if found:
            created.add(found.group(1))
        if "-reference_pin" not in line:
            continue
        clocks = CLOCK.findall(line)
        references = REFERENCE.findall(line)
        if not DELAY.match(line) or len(clocks) != 1 or len(references) != 1 \
                or line.count("-reference_pin") != 1:
            raise Fault(f"{path}:{number}: cannot read the clock and reference pin of: {line.strip()}")
        counts = pins.setdefault(clocks[0], {})
        pin = references[0][1]
        counts[pin] = counts.get(pin, 0) + 1
    return lines, created, pins


def check_clocks(flow_path, flow, signoff_path, signoff):
    _, flow_created, flow_pins = flow
    _, signoff_created, signoff_pins = signoff
    faults = []
    for path, created, pins in ((flow_path, flow_created, flow_pins), (signoff_path, signoff_created, signoff_pins)):
        for clock in sorted(created | set(pins)):
            found = pins.get(clock, {})
            if len(found) != 1:
                listed = ", ".join(sorted(found)) or "none"
                faults.append(f"{clock} has {len(found)} reference pins in {path} ({listed}), not one")
    for clock in sorted((flow_created | set(flow_pins)) ^ (signoff_created | set(signoff_pins))):
        where = flow_path if clock in flow_created | set(flow_pins) else signoff_path
        faults.append(f"clock {clock} is in {where} only")
    for clock in sorted(set(flow_pins) & set(signoff_pins)):
        flow_lines = sum(flow_pins[clock].values())
        signoff_lines = sum(signoff_pins[clock].values())
        if flow_lines != signoff_lines:
            faults.append(f"{clock} has {flow_lines} reference lines in {flow_path} and {signoff_lines} in "
                          f"{signoff_path}, so the files are not of the same mode")
    if faults:
        raise Fault("\n".join(faults))


def rewrite(lines, chosen):
    out = []
    rewritten = {clock: 0 for clock in chosen}
    for line in lines:
        if "-reference_pin" in line:
            clock = CLOCK.search(line).group(1)
            line, count = REFERENCE.subn(lambda found: found.group(1) + chosen[clock] + found.group(3), line)
            rewritten[clock] += count
        out.append(line)
    return out, rewritten


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the flow's SDC of one mode, driving cells without library")
    parser.add_argument("--signoff", required=True, help="sign-off's effective.sdc of the same mode, slow corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--mode", help="mode named in the report; by default the word before .sdc in the SDC's name")
    args = parser.parse_args()
    named = re.search(r"_([A-Za-z0-9]+)\.sdc", Path(args.sdc).name)
    mode = args.mode or (named.group(1) if named else Path(args.sdc).name)

    try:
        flow = read_references(args.sdc)
        signoff = read_references(args.signoff)
        check_clocks(args.sdc, flow, args.signoff, signoff)
        lines, _, flow_pins = flow
        chosen = {clock: next(iter(pins)) for clock, pins in signoff[2].items()}
        out, rewritten = rewrite(lines, chosen)

        # Counts and pins of the result
        expected = sum("-reference_pin" in line for line in lines)
        if sum(rewritten.values()) != expected:
            raise Fault(f"{sum(rewritten.values())} lines rewritten, but {args.sdc} has {expected} "
                        "lines with a reference pin")
        written = {}
        for line in out:
            for clock, pin in zip(CLOCK.findall(line), (found[1] for found in REFERENCE.findall(line))):
                written.setdefault(clock, set()).add(pin)
        if written != {clock: {pin} for clock, pin in chosen.items()}:
            raise Fault(f"the rewritten file holds the reference pins {written}, not {chosen}")
    except Fault as fault:
        for message in str(fault).splitlines():
            print(f"handoff_reference: FAIL: {message}")
        return 1

    target = Path(args.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".new")
    partial.write_text("".join(out))
    partial.replace(target)

    rows = [("mode", "clock", "flow pin", "sign-off pin", "lines")]
    for clock in sorted(chosen):
        rows.append((mode, clock, next(iter(flow_pins[clock])), chosen[clock], str(rewritten[clock])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text = f"Reference pins of {args.sdc}, taken from {args.signoff}\n\n" + "\n".join(table) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
