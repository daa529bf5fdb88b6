#!/usr/bin/env python3
"""Verdict of eqcheck's register-by-register proof of release 1.3's synthesis against release 2.0's.

A pass needs exit 0, every flip-flop of both netlists paired by its name,
with none paired by behaviour under another name, and every clock gate read
as an enable. With --differs the proof must instead end exit 1, the tool's
word for a difference that it replayed, and the differing points that it
lists must include a register whose name holds the given text. Anything
else, an undecided or crashed run included, fails.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--differs", metavar="TEXT", help="the proof must fail on a register naming TEXT")
    args = parser.parse_args()

    if not args.report.exists():
        raise SystemExit(f"lp_gates_report: no report {args.report}, the check did not run")
    report = json.loads(args.report.read_text())
    code = report.get("exit_code")
    verdict = report.get("verdict")

    if args.differs:
        comparison = report.get("comparison") or {}
        diagnosis = report.get("diagnosis") or {}
        failing = [entry["candidate"] for entry in diagnosis.get("failing") or []]
        if code != 1 or verdict != "NOT-EQUIVALENT" or not failing:
            raise SystemExit(f"lp_gates_report: FAIL, the changed copy did not end as a settled difference "
                             f"({verdict}, exit {code})")
        named = [point for point in failing if args.differs in point]
        if not named:
            raise SystemExit(f"lp_gates_report: FAIL, no differing point names {args.differs}; first {failing[0]}")
        print(f"lp_gates_report: {verdict}, {comparison.get('differences_found')} points differ, "
              f"first of {args.differs}: {named[0]}")
        return 0

    if code != 0 or verdict != "EQUIVALENT":
        raise SystemExit(f"lp_gates_report: FAIL, {verdict} (exit {code}): {report.get('why') or ''}")
    registers = report["registers"]
    opened = report["opened_count"]
    flops = [design["free_variables"]["sequential_outputs"] - gates
             for design, gates in zip(report["designs"], opened)]
    if registers["renamed_count"] or registers["clones"] or any(registers["paired"] != count for count in flops):
        raise SystemExit(f"lp_gates_report: FAIL, {registers['paired']} registers paired of {flops}, "
                         f"{registers['renamed_count']} by behaviour under another name")
    print(f"lp_gates_report: {verdict}, {registers['paired']} registers paired by name, clock gates read as "
          f"enables: {opened[0]} of release 1.3 and {opened[1]} of release 2.0")
    print(f"lp_gates_report: {report['claim']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
