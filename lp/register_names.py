#!/usr/bin/env python3
"""Release 1.3's names for the registers that release 2.0 moved into per-word registers.

Release 2.0 builds several arrays from one register a word, declared inside
generate blocks, so synthesis names their flops after the block. This writes
the synthesized netlist of release 2.0 with those flops named as release
1.3's synthesis names them, so that an equivalence check pairs every register
by name, and lists each name that changed.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import netlist  # noqa: E402

REGISTER = re.compile(r"^sg13g2_s?df")

# Each rule takes a flop's name without its cell suffix, and the width of the
# new register's word, and gives the name of release 1.3. Release 1.3's
# synthesis wrote each edge set of pass 1 as one word of 8 rows with row 0 in
# the top bits, and pass 2 gates its result words by column group, so the bits
# of those two move by the width of the new word.
RULES = [
    ("transpose columns", r"u_transpose\.g_side\[(\d+)\]\.g_column\[(\d+)\]\.column_q\[(\d+)\]\[(\d+)\]",
     lambda m, width: f"u_transpose.array_q[{m[1]}][{m[3]}][{m[2]}][{m[4]}]"),
    ("pass 1 saved rows", r"u_pass_v\.g_vertical\.g_save\[(\d+)\]\.row_q\[(\d+)\]",
     lambda m, width: f"u_pass_v.g_vertical.save_q[{m[1]}][{m[2]}]"),
    ("pass 1 edge words", r"u_pass_v\.g_vertical\.g_edge_set\[(\d+)\]\.g_edge_row\[(\d+)\]\.pixels_q\[(\d+)\]",
     lambda m, width: f"u_pass_v.g_vertical.edge_q[{m[1]}][{width * (7 - int(m[2])) + int(m[3])}]"),
    ("pass 2 result words", r"u_pass_h\.g_horizontal\.g_result\[(\d+)\]\.column_q\[(\d+)\]\[(\d+)\]",
     lambda m, width: f"u_pass_h.g_horizontal.result_q[{m[2]}][{width * int(m[1]) + int(m[3])}]"),
    ("pass 2 block words", r"u_pass_h\.g_horizontal\.g_block_row\[(\d+)\]\.row_q\[(\d+)\]",
     lambda m, width: f"u_pass_h.g_horizontal.block_q[{m[1]}][{m[2]}]"),
    ("pass 2 context words", r"u_pass_h\.g_horizontal\.g_context\[(\d+)\]\.row_q\[(\d+)\]",
     lambda m, width: f"u_pass_h.g_horizontal.context_q[{m[1]}][{m[2]}]"),
    ("pass 2 upper words", r"u_pass_h\.g_horizontal\.g_upper_row\[(\d+)\]\.row_q\[(\d+)\]",
     lambda m, width: f"u_pass_h.g_horizontal.upper_q[{int(m[1]) + 1}][{m[2]}]"),
    ("pass 2 first upper word", r"u_pass_h\.g_horizontal\.upper_first_q\[(\d+)\]",
     lambda m, width: f"u_pass_h.g_horizontal.upper_q[0][{m[1]}]"),
    ("deringing queue", r"u_dering\.g_queue\[(\d+)\]\.row_q\[(\d+)\]",
     lambda m, width: f"u_dering.queue[{m[1]}][{m[2]}]"),
    ("sequencer entries", r"u_seq\.g_entry\[(\d+)\]\.cfg_q\[(\d+)\]",
     lambda m, width: f"u_seq.entry_q[{m[1]}][{m[2]}]"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of release 2.0")
    parser.add_argument("--out", required=True, help="the same netlist with release 1.3's register names")
    parser.add_argument("--map", required=True, help="list of the changed names, new and old")
    args = parser.parse_args()

    design = netlist.read_netlist(args.netlist)
    registers = sorted(name for name, inst in design.instances.items() if REGISTER.match(inst.cell))

    # Width of each new word, from its highest bit
    widths = {}
    for label, pattern, _ in RULES:
        bits = [int(match.groups()[-1]) for match in (re.match(pattern, name) for name in registers) if match]
        widths[label] = max(bits, default=-1) + 1

    renamed = {}
    counts = {label: 0 for label, _, _ in RULES}
    for name in registers:
        base, dollar, suffix = name.partition("$")
        for label, pattern, old_name in RULES:
            match = re.fullmatch(pattern, base)
            if match:
                renamed[name] = old_name(match, widths[label]) + dollar + suffix
                counts[label] += 1
                break

    missing = [label for label, count in counts.items() if count == 0]
    if missing:
        raise SystemExit(f"register_names: no register of release 2.0 matches: {', '.join(missing)}")
    taken = set(design.instances) - set(renamed)
    clashes = sorted(old for old in renamed.values() if old in taken)
    if clashes or len(set(renamed.values())) != len(renamed):
        raise SystemExit(f"register_names: old names clash, first {clashes[:3]}")

    # One pass over the instance lines, each register renamed where it is declared
    done = set()

    def rename(match):
        name = netlist.plain(match[3])
        if name not in renamed or name in done:
            return match[0]
        done.add(name)
        return match[1] + match[2] + netlist.escaped(renamed[name]) + match[4]

    declaration = re.compile(r"^(\s*)(sg13g2_s?df\w*\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.M)
    text = declaration.sub(rename, Path(args.netlist).read_text())
    if len(done) != len(renamed):
        raise SystemExit(f"register_names: {len(renamed) - len(done)} registers not found where they are declared")
    Path(args.out).write_text(text)
    Path(args.map).write_text("".join(f"{name}\t{old}\n" for name, old in sorted(renamed.items())))

    for label, count in counts.items():
        print(f"register_names: {label}: {count} flops")
    print(f"register_names: {len(renamed)} of {len(registers)} registers take release 1.3's names")


if __name__ == "__main__":
    main()
