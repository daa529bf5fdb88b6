#!/usr/bin/env python3
"""Run the bench of release 1.2 on the RTL of two releases and compare the write-port words run by run."""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

def digest_line(name):
    return re.compile(rf"^{name} (\d+) ([0-9a-f]{{16}})$")


def design_files(root):
    design = json.loads((root / "design.json").read_text())
    return [str(root.resolve() / name) for name in design["files"]]


def bench_runs(root):
    design = json.loads((root / "design.json").read_text())
    return design["bench"]["plusargs"]


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split()) or "default"


def simulate(command, log, cwd, pattern):
    with open(log, "w") as output:
        code = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = Path(log).read_text(errors="replace").splitlines()
    words = [pattern.match(line) for line in lines]
    words = [match for match in words if match]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return {
        "code": code,
        "words": (int(words[-1].group(1)), words[-1].group(2)) if words else None,
        "verdict": verdicts[-1] if verdicts else "no verdict",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command line, options included")
    parser.add_argument("--models", default="", help="cell and macro model arguments")
    parser.add_argument("--bench", required=True, type=Path, help="the bench of release 1.2")
    parser.add_argument("--old", required=True, type=Path, help="patched copy of release 1.1")
    parser.add_argument("--new", required=True, type=Path, help="patched copy of release 1.2, whose runs and cases are used")
    parser.add_argument("--old-define", action="append", default=[], help="bench define for release 1.1")
    parser.add_argument("--new-define", action="append", default=[], help="bench define for release 1.2")
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg of every run on both sides")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--digest", default="WORDS", help="name of the bench's digest line to compare")
    parser.add_argument("--what", default="write-port words", help="what the digest covers, for the messages")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    runs = bench_runs(args.new)
    pattern = digest_line(args.digest)
    sides = {
        "1.1": (args.old, args.old_define),
        "1.2": (args.new, args.new_define),
    }
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for side, (root, defines) in sides.items():
            folder = args.out / side
            folder.mkdir(parents=True, exist_ok=True)
            files = design_files(root)
            for plusargs in runs:
                command = (shlex.split(args.simulate) + ["--top", "oconee_dbf_tb"]
                           + [f"+define+{define}" for define in defines]
                           + [str(args.bench.resolve())] + files + shlex.split(args.models) + plusargs.split()
                           + args.plusarg)
                log = folder / f"{run_name(plusargs)}.log"
                jobs[(side, plusargs)] = pool.submit(simulate, command, log.resolve(), args.new.resolve(), pattern)

    failures = 0
    print(f"{'run':<62} {'words':>6}  {'release 1.1':<16}  {'release 1.2':<16}")
    for plusargs in runs:
        old = jobs[("1.1", plusargs)].result()
        new = jobs[("1.2", plusargs)].result()
        problems = []
        for side, result in (("1.1", old), ("1.2", new)):
            if result["code"] != 0 or result["verdict"] != "BENCH PASS":
                problems.append(f"release {side} ended '{result['verdict']}' (exit {result['code']})")
            if result["words"] is None:
                problems.append(f"release {side} printed no {args.digest} line")
        if not problems and old["words"] != new["words"]:
            problems.append(f"the {args.what} differ")
        count = new["words"][0] if new["words"] else 0
        digests = [result["words"][1] if result["words"] else "-" for result in (old, new)]
        print(f"{run_name(plusargs):<62} {count:>6}  {digests[0]:<16}  {digests[1]:<16}"
              + ("" if not problems else "  FAIL: " + "; ".join(problems)))
        failures += bool(problems)

    if failures:
        print(f"eco2-words: FAIL in {failures} of {len(runs)} runs; logs in {args.out}")
        return 1
    print(f"eco2-words: the {args.what} of all {len(runs)} runs are the same on both releases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
