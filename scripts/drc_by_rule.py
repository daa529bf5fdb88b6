#!/usr/bin/env python3
"""Markers by rule from runs of the kit's DRC runner, against the list of known items."""

import argparse
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Deck whose log each run must hold
RUN_DECKS = {"extra": "sg13g2_maximal", "density": "density"}

# Exit statuses of timeout(1): the limit was reached, or the run was killed after it
TIMED_OUT = {124, 137}

SLOWEST = 10
DERIVED = "(outside any check)"

# A listed density figure must stay within this many percentage points of
# the measured one, so that the list tells the chip the figure of this layout.
FIGURE_TOLERANCE = 0.5

DECK_DONE = re.compile(r"KLayout DRC run for .* completed in ([0-9.]+) seconds")
RUNNER_DONE = re.compile(r"Total DRC Run time: ([0-9.]+) seconds")
RUNNER_FAULTS = re.compile(r"generated an exception|Traceback|did not generate any result database|"
                           r"Failed to parse|No valid DRC JSON|Layout has multiple topcells|No topcell found")
EXECUTED = re.compile(r"Executing rule (\S+)")
PRINTED = re.compile(r"^\S+ Rule (\S+): (\d+) error\(s\)$")
RULE_BLOCK = re.compile(r"^\s*->\s*do\b")
RULE_OUTPUT = re.compile(r"""\.output\(\s*["']([^"']+)["']""")
LAYER_DENSITY = re.compile(r": (\S+)\s+Density % =\s*([0-9.]+)%\s*(.*)$")
DETAIL = re.compile(r"^(ratio_percent|limit_percent)\s*:\s*([-0-9.]+)(?:\s*\((min|max)\))?")


class RunFault(Exception):
    pass


def read_known(path):
    known = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise RunFault(f"{path}:{number}: a known item needs run, rule, figure and reason, tab-separated")
        run, rule, figure, reason = (field.strip() for field in fields)
        if run not in RUN_DECKS:
            raise RunFault(f"{path}:{number}: unknown run '{run}'")
        if figure != "-":
            try:
                figure = float(figure)
            except ValueError:
                raise RunFault(f"{path}:{number}: the figure '{figure}' is not a percentage")
        else:
            figure = None
        if run == "density" and figure is None:
            raise RunFault(f"{path}:{number}: density rule {rule} is listed without its figure")
        if (run, rule) in known:
            raise RunFault(f"{path}:{number}: {run} {rule} is listed twice")
        known[(run, rule)] = (figure, reason)
    return known


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise RunFault("a category without a name")
        name = name.strip().strip("'")
        full = prefix + name
        names.append(full)
        children = category.find("categories")
        if children is not None:
            names += category_names(children, full + ".")
    return names


def item_category(text):
    text = (text or "").strip()
    if text.startswith("'") and text.endswith("'") and len(text) > 1:
        return text[1:-1]
    return ".".join(part.strip("'") for part in text.split("."))


def read_database(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise RunFault(f"{path.name} cannot be parsed ({error})")
    if root.tag != "report-database":
        raise RunFault(f"{path.name} is no KLayout result database (root '{root.tag}')")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise RunFault(f"{path.name} has no categories or no items section")
    rules = {name: [] for name in category_names(categories)}
    for item in items.findall("item"):
        rule = item_category(item.findtext("category"))
        if rule not in rules:
            raise RunFault(f"{path.name} has a marker of rule '{rule}', which it does not declare")
        details = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("text:"):
                match = DETAIL.match(text[5:].strip().strip("'"))
                if match:
                    details[match.group(1)] = float(match.group(2))
                    if match.group(3):
                        details["mode"] = match.group(3)
        rules[rule].append(details)
    return rules


def read_run(name, folder):
    folder = Path(folder)
    deck = RUN_DECKS[name]
    status_file = folder / "status"
    if not status_file.is_file():
        raise RunFault("the run did not start or did not end (no status file)")
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        raise RunFault("the status file holds no exit status")
    seconds = folder / "seconds"
    seconds = int(seconds.read_text().strip()) if seconds.is_file() else None
    if status in TIMED_OUT:
        raise RunFault(f"the run timed out (exit {status} after {seconds} s)")
    if status not in (0, 1):
        raise RunFault(f"the runner crashed (exit {status})")

    output = folder / "run.log"
    output = output.read_text(errors="replace") if output.is_file() else ""
    runner_logs = sorted(folder.glob("drc_run_*.log"))
    if len(runner_logs) != 1:
        raise RunFault(f"{len(runner_logs)} logs of the runner, one is expected")
    runner_log = runner_logs[0].read_text(errors="replace")
    fault = RUNNER_FAULTS.search(runner_log) or RUNNER_FAULTS.search(output)
    if fault:
        raise RunFault(f"the runner reported '{fault.group(0)}'")
    if not RUNNER_DONE.search(runner_log):
        raise RunFault("the runner's log ends before its total run time")

    deck_seconds = {}
    executed = []
    densities = []
    for log in sorted(folder.glob("*.log")):
        if log.name == "run.log" or log.name.startswith("drc_run_"):
            continue
        text = log.read_text(errors="replace")
        done = DECK_DONE.search(text)
        if not done:
            raise RunFault(f"the deck log {log.name} has no end line, so its deck did not finish")
        deck_seconds[log.stem] = float(done.group(1))
        executed += EXECUTED.findall(text)
        for line in text.splitlines():
            match = LAYER_DENSITY.search(line)
            if match:
                densities.append((match.group(1), float(match.group(2)), match.group(3).strip()))
    if not any(stem.endswith("_" + deck) for stem in deck_seconds):
        raise RunFault(f"no log of the {deck} deck")

    databases = sorted(folder.glob("*.lyrdb"))
    if not databases:
        raise RunFault("the run wrote no result database")
    rules = {}
    for database in databases:
        for rule, markers in read_database(database).items():
            rules.setdefault(rule, []).extend(markers)
    for rule in executed:
        rules.setdefault(rule, [])
    if not rules:
        raise RunFault("the databases declare no rule")

    for rule, count in printed_counts(output).items():
        if rule not in rules:
            raise RunFault(f"the deck printed rule {rule}, which no database declares")
        if len(rules[rule]) != count:
            raise RunFault(f"the deck printed {count} markers of {rule}, the databases hold {len(rules[rule])}")

    markers = sum(len(found) for found in rules.values())
    if (markers > 0) != (status == 1):
        raise RunFault(f"the runner exited {status} with {markers} markers in its databases")
    return {"status": status, "seconds": seconds, "decks": deck_seconds, "rules": rules, "densities": densities,
            "lines": read_deck_times(folder, len(deck_seconds))}


def printed_counts(output):
    counts = {}
    for line in output.splitlines():
        match = PRINTED.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    return counts


def deck_rules(path):
    """The rule of each line that belongs to a check, by line number."""
    rules = {}
    block = None
    for number, text in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if RULE_BLOCK.match(text):
            block = []
        output = RULE_OUTPUT.search(text)
        if block is not None:
            block.append(number)
            if output:
                rules.update((line, output.group(1)) for line in block)
                block = None
        elif output:
            rules[number] = output.group(1)
    return rules


def read_deck_times(folder, decks):
    """Seconds per deck line from flow/deck_timer.rb, one file per KLayout run."""
    files = sorted(Path(folder).glob("deck_times.*"))
    if len(files) != decks:
        raise RunFault(f"{len(files)} files of deck times for {decks} decks")
    lines = []
    texts = {}
    for times in files:
        for row in times.read_text().splitlines():
            fields = row.split("\t")
            if len(fields) != 3:
                raise RunFault(f"{times.name}: unreadable line '{row}'")
            seconds, path, number = float(fields[0]), fields[1], int(fields[2])
            if path not in texts:
                source = Path(path)
                texts[path] = (source.read_text(errors="replace").splitlines() if source.is_file() else [],
                               deck_rules(path) if source.is_file() else {})
            text, rules = texts[path]
            lines.append((seconds, Path(path).name, number, rules.get(number),
                          text[number - 1].strip() if number <= len(text) else ""))
    return lines


def worst_figure(markers):
    ratios = [marker["ratio_percent"] for marker in markers if "ratio_percent" in marker]
    limits = {(marker.get("limit_percent"), marker.get("mode")) for marker in markers if "limit_percent" in marker}
    if not ratios or len(limits) != 1:
        return None
    limit, mode = limits.pop()
    worst = min(ratios) if mode == "min" else max(ratios)
    return worst, limit, mode


def judge(runs, known):
    rows = []
    faults = []
    for name, run in runs.items():
        for rule in sorted(run["rules"]):
            markers = run["rules"][rule]
            figure = worst_figure(markers) if markers else None
            text = f"{figure[0]:.2f}% ({figure[2]} {figure[1]:.2f}%)" if figure else ""
            entry = known.get((name, rule))
            if not markers:
                verdict = "pass"
                if entry:
                    verdict = "FAIL"
                    faults.append(f"{name} {rule} is listed as known but has no marker")
            elif entry is None:
                verdict = "FAIL"
                faults.append(f"{name} {rule}: {len(markers)} markers, not listed")
            else:
                verdict = "known"
                listed = entry[0]
                if name == "density":
                    if figure is None:
                        verdict = "FAIL"
                        faults.append(f"density {rule}: its markers carry no ratio and limit")
                    elif abs(figure[0] - listed) > FIGURE_TOLERANCE:
                        verdict = "FAIL"
                        faults.append(f"density {rule}: measured {figure[0]:.2f}%, listed {listed:.2f}%")
            rows.append((name, rule, len(markers), text, verdict))
    for (name, rule) in known:
        if name in runs and rule not in runs[name]["rules"]:
            faults.append(f"{name} {rule} is listed as known but the run has no such rule")
    return rows, faults


def time_table(name, deck_lines):
    total = sum(entry[0] for entry in deck_lines)
    if total <= 0:
        return []
    by_rule = {}
    for seconds, _, _, rule, _ in deck_lines:
        by_rule[rule or DERIVED] = by_rule.get(rule or DERIVED, 0.0) + seconds
    table = ["", f"{name}: deck time by rule and by line ({total:.0f} s in the decks, "
                 f"{by_rule.get(DERIVED, 0.0):.0f} s of it on lines outside any rule's check)"]
    for rule, seconds in sorted(by_rule.items(), key=lambda entry: -entry[1])[:SLOWEST]:
        table.append(f"  {rule:<32} {seconds:8.0f} s {100.0 * seconds / total:5.1f}%")
    table.append("  slowest lines:")
    for seconds, deck, number, rule, text in sorted(deck_lines, key=lambda entry: -entry[0])[:SLOWEST]:
        table.append(f"  {seconds:8.0f} s {100.0 * seconds / total:5.1f}%  {deck}:{number}  {rule or '-'}  {text[:90]}")
    return table


def deck_label(stem):
    for deck in list(RUN_DECKS.values()) + ["main"]:
        if stem.endswith("_" + deck):
            return deck
    return stem


def write_report(path, runs, rows, faults):
    lines = []
    for name, run in runs.items():
        rules = run["rules"]
        marked = sum(1 for found in rules.values() if found)
        markers = sum(len(found) for found in rules.values())
        decks = ", ".join(f"{deck_label(stem)} {seconds:.0f} s" for stem, seconds in sorted(run["decks"].items()))
        lines.append(f"{name}: {len(rules)} rules, {marked} with markers, {markers} markers, "
                     f"exit {run['status']}, {run['seconds']} s (decks: {decks})")
    lines.append("")
    lines.append(f"{'run':<8} {'rule':<24} {'markers':>8}  {'worst (limit)':<26} verdict")
    for name, rule, count, text, verdict in rows:
        lines.append(f"{name:<8} {rule:<24} {count:>8}  {text:<26} {verdict}")
    for name, run in runs.items():
        lines += time_table(name, run["lines"])
    for name, run in runs.items():
        if run["densities"]:
            lines.append("")
            lines.append(f"{name}: global density by layer, from the deck's report")
            for layer, density, limits in run["densities"]:
                lines.append(f"  {layer:<10} {density:6.2f}%  {limits}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"decks: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    return text


def check(run_folders, known_path, report):
    known = read_known(known_path)
    runs = {}
    faults = []
    for name, folder in run_folders:
        try:
            runs[name] = read_run(name, folder)
        except RunFault as fault:
            faults.append(f"{name} run in {folder}: {fault}")
    rows, judged = judge(runs, known)
    faults += judged
    text = write_report(report, runs, rows, faults)
    return text, faults


# Self-test
def first_database(folder):
    databases = sorted(Path(folder).glob("*.lyrdb"))
    if not databases:
        raise RunFault(f"{folder} has no database to break")
    return databases[0]


def add_unlisted_marker(folder, known, name):
    database = first_database(folder)
    tree = ElementTree.parse(database)
    root = tree.getroot()
    rules = [rule for rule in category_names(root.find("categories")) if (name, rule) not in known]
    if not rules:
        raise RunFault(f"{database.name} declares no unlisted rule")
    item = ElementTree.SubElement(root.find("items"), "item")
    ElementTree.SubElement(item, "category").text = f"'{rules[0]}'"
    ElementTree.SubElement(item, "cell").text = root.findtext("top-cell") or ""
    values = ElementTree.SubElement(item, "values")
    ElementTree.SubElement(values, "value").text = "box: (0,0;1,1)"
    tree.write(database, encoding="utf-8", xml_declaration=True)
    (Path(folder) / "status").write_text("1\n")
    return f"a marker of {rules[0]}"


def truncate_database(folder, known, name):
    database = first_database(folder)
    data = database.read_bytes()
    database.write_bytes(data[: len(data) // 2])
    return f"{database.name} cut to half its size"


def cut_deck_log(folder, known, name):
    log = next(Path(folder).glob(f"*_{RUN_DECKS[name]}.log"))
    lines = [line for line in log.read_text().splitlines(keepends=True) if not DECK_DONE.search(line)]
    log.write_text("".join(lines))
    return f"{log.name} without its end line"


def time_out(folder, known, name):
    (Path(folder) / "status").write_text("124\n")
    return "exit status 124"


def drop_database(folder, known, name):
    for database in Path(folder).glob("*.lyrdb"):
        database.unlink()
    return "no database"


SELFTEST_FAULTS = [
    ("unlisted", add_unlisted_marker, "not listed"),
    ("truncated", truncate_database, "cannot be parsed"),
    ("unfinished", cut_deck_log, "did not finish"),
    ("timeout", time_out, "timed out"),
    ("no_database", drop_database, "wrote no result database"),
]


def known_lines(known_path, run):
    lines = Path(known_path).read_text().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.startswith(run + "\t")]
    return lines, rows


def drop_figure(known_path, copy, run):
    lines, rows = known_lines(known_path, run)
    if not rows:
        return None
    fields = lines[rows[0]].split("\t")
    lines[rows[0]] = "\t".join(fields[:2] + ["-"] + fields[3:])
    copy.write_text("".join(lines))
    return f"{fields[1]} listed without its figure", "without its figure"


def move_figure(known_path, copy, run):
    lines, rows = known_lines(known_path, run)
    if not rows:
        return None
    fields = lines[rows[0]].split("\t")
    fields[2] = f"{float(fields[2]) + 2.0:.2f}"
    lines[rows[0]] = "\t".join(fields)
    copy.write_text("".join(lines))
    return f"{fields[1]} listed 2 points off its figure", "measured"


KNOWN_FAULTS = [drop_figure, move_figure]


def refused(label, faults, expected):
    hits = [fault for fault in faults if expected in fault]
    if hits:
        print(f"decks selftest: {label} fails: {hits[0]}")
        return 0
    print(f"decks selftest: {label} was not refused for '{expected}' (faults: {faults or 'none'})")
    return 1


def selftest(run_folders, known_path, work):
    work = Path(work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    known = read_known(known_path)
    failures = 0
    for name, folder in run_folders:
        for label, breaker, expected in SELFTEST_FAULTS:
            copy = work / f"{name}_{label}"
            shutil.copytree(folder, copy)
            what = breaker(copy, known, name)
            text, faults = check([(name, copy)], known_path, copy / "summary.rpt")
            failures += refused(f"{name} with {what}", faults, expected)
            shutil.rmtree(copy)
        for breaker in KNOWN_FAULTS:
            copy = work / f"known_{breaker.__name__}.tsv"
            broken = breaker(known_path, copy, name)
            if broken is None:
                continue
            what, expected = broken
            try:
                text, faults = check([(name, folder)], copy, work / "summary.rpt")
            except RunFault as fault:
                faults = [str(fault)]
            failures += refused(f"{name} with {what}", faults, expected)
    print(f"decks selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a run folder, NAME being extra or density")
    parser.add_argument("--known", required=True)
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="FOLDER", help="break copies of the runs here, each must fail")
    args = parser.parse_args()

    run_folders = []
    for entry in args.run:
        name, _, folder = entry.partition("=")
        if name not in RUN_DECKS or not folder:
            parser.error(f"--run {entry}: NAME must be one of {', '.join(RUN_DECKS)}")
        run_folders.append((name, folder))

    try:
        if args.selftest:
            return selftest(run_folders, args.known, args.selftest)
        text, faults = check(run_folders, args.known, args.report)
    except RunFault as fault:
        print(f"decks: FAIL {fault}")
        return 1
    for line in text.splitlines():
        if not re.search(r"\s(pass)$", line):
            print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
