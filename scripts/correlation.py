#!/usr/bin/env python3
"""Table of the worst setup and hold endpoints at each corner, sign-off's
slack against the flow's final timing at the same endpoint, and the flow's
own worst endpoints against sign-off's where its report lists them. A third
column times the same endpoint in the flow's timer on sign-off's own
parasitics, which splits each difference into extraction and timer."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
COUNT = 10


def signoff_paths(report):
    """Endpoint pin and slack of every path in one of sign-off's reports."""
    text = Path(report).read_text()
    paths = []
    for block in text.split("Startpoint:")[1:]:
        arrival = block.find("data arrival time")
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if arrival < 0 or not slack:
            sys.exit(f"correlation: a path of {report} has no arrival or slack")
        pins = re.findall(r"^\s.*?[\^v] (\S+) \(", block[:arrival], re.M)
        if not pins:
            sys.exit(f"correlation: a path of {report} names no endpoint pin")
        paths.append((pins[-1], float(slack.group(1))))
    if not paths:
        sys.exit(f"correlation: {report} holds no path")
    return paths


def worst(paths):
    best = {}
    for pin, slack in paths:
        best[pin] = min(slack, best.get(pin, slack))
    return sorted(best.items(), key=lambda item: item[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run folder")
    parser.add_argument("--layout", required=True, help="the command that runs a layout script")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=0.020)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    for corner, folder in CORNERS.items():
        listed = {}
        for side in ("setup", "hold"):
            report = Path(args.signoff) / "timing" / args.mode / folder / f"{side}.rpt"
            if not report.exists():
                sys.exit(f"correlation: {report} is missing")
            listed[side] = worst(signoff_paths(report))
        endpoints = work / f"{corner}_endpoints.tsv"
        endpoints.write_text("".join(f"{side}\t{pin}\n" for side in listed for pin, _ in listed[side]))
        runs = {}
        for source, spef in (("flow", None), ("timer", Path(args.signoff) / "parasitics" / f"{folder}.spef")):
            result = work / f"{corner}_{source}.tsv"
            log = work / f"{corner}_{source}.log"
            result.unlink(missing_ok=True)
            env = dict(os.environ, CORRELATION_CORNER=corner, CORRELATION_MODE=args.mode,
                       CORRELATION_ENDPOINTS=str(endpoints), CORRELATION_OUT=str(result))
            if spef:
                if not spef.exists():
                    sys.exit(f"correlation: {spef} is missing")
                env["CORRELATION_SPEF"] = str(spef)
            with open(log, "w") as handle:
                status = subprocess.run(args.layout.split() + ["scripts/correlation.tcl"], env=env,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            if status or not result.exists():
                sys.exit(f"correlation: the flow's timing at {corner} failed, see {log}")
            found = {"listed": {}, "flow": {}}
            for line in result.read_text().splitlines():
                kind, side, pin, slack = line.split("\t")
                if slack == "none":
                    sys.exit(f"correlation: the flow times no {side} path to {pin} at {corner}")
                found[kind].setdefault(side, {})
                found[kind][side][pin] = min(float(slack), found[kind][side].get(pin, float(slack)))
            runs[source] = found
        flow = runs["flow"]
        timer = runs["timer"]["listed"]
        for side in ("setup", "hold"):
            signed = dict(listed[side])
            for pin, slack in listed[side][:COUNT]:
                rows.append((corner, side, "sign-off", pin, slack, flow["listed"][side][pin], timer[side][pin]))
            own = sorted(flow["flow"].get(side, {}).items(), key=lambda item: item[1])[:COUNT]
            for pin, slack in own:
                rows.append((corner, side, "flow", pin, signed.get(pin), slack, timer.get(side, {}).get(pin)))

    over = 0
    print(f"{'corner':6} {'side':5} {'worst of':8} {'sign-off':>9} {'flow':>9} {'diff':>8} {'timer':>9} "
          f"{'extract':>8}  endpoint")
    for corner, side, source, pin, signed, flow, timer in rows:
        if signed is None:
            print(f"{corner:6} {side:5} {source:8} {'unlisted':>9} {flow:9.4f} {'':>8} {'':>9} {'':>8}  {pin}")
            continue
        difference = flow - signed
        # Of the difference, the part that the timer makes on the same
        # parasitics, and the part that the extraction makes
        mark = ""
        if abs(difference) > args.limit:
            mark = "  over"
            over += 1
        print(f"{corner:6} {side:5} {source:8} {signed:9.4f} {flow:9.4f} {difference:+8.4f} {timer - signed:+9.4f} "
              f"{flow - timer:+8.4f}  {pin}{mark}")
    print(f"correlation: {len(rows)} rows, {over} differ by more than {1000 * args.limit:.0f} ps; "
          "timer is the flow's timer on sign-off's parasitics less sign-off, extract the rest")


if __name__ == "__main__":
    main()
