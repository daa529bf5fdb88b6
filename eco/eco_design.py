#!/usr/bin/env python3
"""Write the design JSON of the patched copy, with paths from the project root."""

import argparse
import json
from pathlib import Path

# Keys whose paths lie in the copy. The specification stays the project's.
COPY_KEYS = ("files", "inc", "model")
BENCH_KEYS = ("files", "inc", "data")


def moved(value, src):
    if value is None:
        return None
    if isinstance(value, list):
        return [f"{src}/{item}" for item in value]
    return f"{src}/{value}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    src = args.src.rstrip("/")
    design = json.loads(Path(src, "design.json").read_text())
    for key in COPY_KEYS:
        design[key] = moved(design.get(key), src)
    bench = design.get("bench") or {}
    for key in BENCH_KEYS:
        bench[key] = moved(bench.get(key), src)

    # The bench reads its cases from the project root unless told otherwise
    bench["defines"] = {"CASE_FOLDER": f'"{src}/tests/cases"'}

    # Every path must exist, or sign-off would read the frozen files instead.
    for value in [design[key] for key in COPY_KEYS] + [bench[key] for key in BENCH_KEYS]:
        for path in value if isinstance(value, list) else [value] if value else []:
            if not Path(path).exists():
                raise SystemExit(f"eco_design: {path} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out}")


if __name__ == "__main__":
    main()
