#!/usr/bin/env python3
"""Write the part of a unified diff that changes files under the given folders."""

import argparse
import re
import sys

TARGET = re.compile(r"^\+\+\+ b/(\S+)")


def sections(lines):
    # A section starts at its "diff --git" line, or at its "--- a/" line
    # where the patch has none.
    current = []
    for number, line in enumerate(lines):
        starts = line.startswith("diff --git ") or (
            line.startswith("--- ") and number + 1 < len(lines) and lines[number + 1].startswith("+++ ")
            and not (current and current[-1].startswith("diff --git ") or
                     current and current[-1].startswith("index ")))
        if starts and current:
            yield current
            current = []
        current.append(line)
    if current:
        yield current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("--under", action="append", required=True, help="a folder, such as tb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.patch).read().splitlines(keepends=True)
    kept = []
    names = []
    for section in sections(lines):
        targets = [TARGET.match(line).group(1) for line in section if TARGET.match(line)]
        if len(targets) != 1:
            sys.exit(f"select_patch: {args.patch}: a section names {len(targets)} files: {section[0].strip()}")
        if any(targets[0].startswith(folder.rstrip("/") + "/") for folder in args.under):
            kept.extend(section)
            names.append(targets[0])
    if not names:
        sys.exit(f"select_patch: {args.patch} changes nothing under {', '.join(args.under)}")
    open(args.out, "w").write("".join(kept))
    print(f"select_patch: {args.patch}: {' '.join(names)}")


if __name__ == "__main__":
    main()
