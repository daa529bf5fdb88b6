#!/usr/bin/env python3
"""Points that differ, from eqcheck's report of the ECO comparison, one a line.

eqcheck exits 1 and names every differing point under diagnosis.failing when
it compared every point; exit 0 means that nothing differs. Anything else,
or a report that left points open, undecided or truncated, fails here.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_points.py REPORT.json POINTS.txt")
    report = json.loads(Path(sys.argv[1]).read_text())
    code = report.get("exit_code")
    verdict = report.get("verdict")
    points = []
    if code == 1:
        diagnosis = report.get("diagnosis") or {}
        comparison = report.get("comparison") or {}
        collected = report["designs"][1]["compare_points"]["collected"]
        failing = diagnosis.get("failing") or []
        if (diagnosis.get("undecided") or diagnosis.get("open") or not failing
                or comparison.get("differences_truncated")
                or comparison.get("compare_points_compared") != collected
                or comparison.get("differences_found") != len(failing)):
            raise SystemExit(f"eco_points: the check did not settle every point ({verdict})")
        points = [entry["candidate"] for entry in failing]
    elif code != 0:
        raise SystemExit(f"eco_points: the check gave no answer ({verdict}, exit {code})")
    Path(sys.argv[2]).write_text("".join(f"{point}\n" for point in points))
    print(f"eco_points: {verdict}, {len(points)} points differ")


if __name__ == "__main__":
    main()
