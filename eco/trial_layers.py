#!/usr/bin/env python3
"""Layers on which the routed nets of two DEF files differ.

Each routed path element (a wire on a layer, with its via if any, or a patch
rectangle) is counted once per net, and the elements that only one file has
are summed per layer. Vias count on their cut layer. Components and fill
are not compared here.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

VIA_LAYER = re.compile(r"^[Vv]ia(\d)")


def via_cut(name, vias):
    if name in vias:
        return vias[name]
    match = VIA_LAYER.match(name)
    if not match:
        raise SystemExit(f"trial_layers: via {name} has no known cut layer")
    return f"Via{match.group(1)}"


def read_def(path):
    text = Path(path).read_text()
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for line in section.group(1).splitlines() if section else []:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+", line)
        if match:
            vias[match.group(1)] = match.group(2)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit(f"trial_layers: {path} has no NETS section")
    elements = collections.Counter()
    for block in nets.group(1).split(";\n"):
        block = block.strip()
        if not block:
            continue
        name = block.split()[1]
        for part in re.split(r"\+ ROUTED |\bNEW ", block)[1:]:
            words = re.sub(r"\+ \S+.*$", "", part.replace("\n", " ")).split()
            if not words:
                continue
            layer = words[0]
            element = " ".join(words)
            layers = {layer}
            skip = False
            for word in words[1:]:
                if skip:
                    skip = False
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    skip = True
                elif word not in ("(", ")", "*", "RECT", "TAPER", "VIRTUAL") and not re.fullmatch(r"-?\d+", word):
                    layers.add(via_cut(word, vias))
            for each in layers:
                elements[(name, each, element)] += 1
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before = read_def(args.before)
    after = read_def(args.after)
    removed = before - after
    added = after - before
    per_layer = collections.defaultdict(lambda: [0, 0])
    nets = set()
    for (name, layer, _), count in removed.items():
        per_layer[layer][0] += count
        nets.add(name)
    for (name, layer, _), count in added.items():
        per_layer[layer][1] += count
        nets.add(name)
    lines = ["layer removed added"]
    lines += [f"{layer} {counts[0]} {counts[1]}" for layer, counts in sorted(per_layer.items())]
    lines.append(f"nets_changed {len(nets)}")
    lines += [f"net {name}" for name in sorted(nets)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"trial_layers: {len(nets)} nets changed on " + (", ".join(sorted(per_layer)) or "no layer"))
    if not nets:
        sys.exit("trial_layers: the two layouts route every net alike, so the edit is missing")


if __name__ == "__main__":
    main()
