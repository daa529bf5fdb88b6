#!/usr/bin/env python3
"""Manifest of the hand-off views: sizes, digests, commit and the sign-off run behind them."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def verdict_line(report):
    statuses = [(name, check["status"]) for name, check in report["checks"].items()]
    passed = sum(status == "pass" for _, status in statuses)
    failed = [name for name, status in statuses if status not in ("pass", "n/a")]
    skipped = [name for name, status in statuses if status == "n/a"]
    line = f"SIGNOFF {report['verdict']} {report['name']}: {passed} passed"
    if failed:
        line += f"; not passed: {', '.join(failed)}"
    if skipped:
        line += f"; not applicable: {', '.join(skipped)}"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="the hand-off files")
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--signed", action="append", default=[],
                        help="a layout file that the run must have judged, as the run names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = Path(args.report)
    report = json.loads(report_path.read_text())
    faults = []
    for path in args.signed:
        judged = report["inputs"].get(path)
        if judged is None:
            faults.append(f"{path} is not among the inputs of {report_path}")
        elif judged != digest(path):
            faults.append(f"{path} is not the file that {report_path.parent} judged")
    missing = [path for path in args.views if not Path(path).is_file()]
    faults += [f"{path} is missing" for path in missing]
    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
    tree = "clean" if not changes else f"not clean, {len(changes)} paths: {', '.join(changes)}"

    lines = [
        f"Hand-off views of {report['name']}",
        "Written by scripts/handoff_manifest.py. Do not edit.",
        "",
        f"Commit: {commit}",
        f"Work tree: {tree}",
        f"Sign-off run: {report_path.parent}, signoff {report['version']}",
        f"Verdict: {verdict_line(report)}",
        *[f"Judged: {path} sha256 {report['inputs'][path]}" for path in args.signed],
    ]
    for view, prefixes in (("trunk.rpt", ("trunk share",)), ("current_density.rpt", ("pass ", "FAIL "))):
        for path in args.views:
            if Path(path).name == view:
                quoted = [line for line in Path(path).read_text().splitlines() if line.startswith(prefixes)]
                lines += [f"{view}: {line}" for line in quoted] or [f"{view}: no verdict line"]

    width = max(len(Path(path).name) for path in args.views)
    lines += ["", f"{'File':<{width}}  {'Bytes':>11}  sha256"]
    for path in sorted(args.views, key=lambda name: Path(name).name):
        lines.append(f"{Path(path).name:<{width}}  {Path(path).stat().st_size:>11}  {digest(path)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(args.views)} files, {verdict_line(report)}, tree {'clean' if not changes else 'not clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
