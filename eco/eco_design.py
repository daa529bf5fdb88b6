#!/usr/bin/env python3
"""Write the design JSON of the patched copy, with paths from the project root."""

import argparse
import json
import tomllib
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
    parser.add_argument("--config", help="the sign-off configuration with the extra bench")
    parser.add_argument("--extra-root", help="where to write the root of the extra runs")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a further define of the bench, beside CASE_FOLDER")
    args = parser.parse_args()

    src = args.src.rstrip("/")
    design = json.loads(Path(src, "design.json").read_text())
    for key in COPY_KEYS:
        design[key] = moved(design.get(key), src)
    bench = design.get("bench") or {}
    for key in BENCH_KEYS:
        bench[key] = moved(bench.get(key), src)

    # The bench reads its cases from the project root unless told otherwise
    extra_defines = {}
    for define in args.define:
        name, equals, value = define.partition("=")
        if not name or not equals:
            raise SystemExit(f"eco_design: --define {define} is not NAME=VALUE")
        extra_defines[name] = value
    bench["defines"] = {"CASE_FOLDER": f'"{src}/tests/cases"', **extra_defines}

    # Every path must exist, or sign-off would read the frozen files instead.
    for value in [design[key] for key in COPY_KEYS] + [bench[key] for key in BENCH_KEYS]:
        for path in value if isinstance(value, list) else [value] if value else []:
            if not Path(path).exists():
                raise SystemExit(f"eco_design: {path} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out}")

    # A root of links to the copy whose design JSON holds the runs of the
    # configuration's extra bench of the same top, for the bench script
    if args.extra_root:
        config = tomllib.loads(Path(args.config).read_text())
        runs = [run for bench in config.get("extra_bench", []) if bench["top"] == design["bench"]["top"]
                for run in bench["plusargs"]]
        if not runs:
            raise SystemExit(f"eco_design: {args.config} has no extra bench of {design['bench']['top']}")
        root = Path(args.extra_root)
        root.mkdir(parents=True, exist_ok=True)
        for tree in ("rtl", "tb", "tests"):
            link = root / tree
            if link.is_symlink():
                link.unlink()
            link.symlink_to(Path("..", Path(src).name, tree))
        extra = json.loads(Path(src, "design.json").read_text())
        extra["bench"]["plusargs"] = runs
        if extra_defines:
            extra["bench"]["defines"] = {**extra["bench"].get("defines", {}), **extra_defines}
        (root / "design.json").write_text(json.dumps(extra, indent=2) + "\n")
        print(f"eco_design: wrote {root}/design.json with {len(runs)} runs")


if __name__ == "__main__":
    main()
