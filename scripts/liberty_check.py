#!/usr/bin/env python3
"""Read-back check of a hand-off Liberty view's supply pins, against the view that the router wrote."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

from liberty_supplies import GROUND, PG_TYPES, POWER, RELATED, Fault, View

READBACK = Path(__file__).with_name("liberty_readback.tcl")
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|Warning\b|Error\b)", re.IGNORECASE)
SUPPLY_WORDS = re.compile(r"pg_pin|pg_type|related_(power|ground)_pin|voltage|power|ground|\bVDD\b|\bVSS\b",
                          re.IGNORECASE)
SESSION_SECONDS = 600


def read_view(path):
    try:
        return View(Path(path).read_text().splitlines(), path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def supply_indices(view):
    """Lines of the view that carry supplies: the voltage map, the pg_pin groups and the related pins."""
    indices = set()
    for index in view.library.lines:
        if "voltage_map" in view.lines[index]:
            indices.add(index)
    for group in view.pg_pins.values():
        indices.update(range(group.index, group.end + 1))
    for pin in view.pins:
        for index in pin.lines:
            if re.match(r"^\s*related_(power|ground)_pin\s*:", view.lines[index]):
                indices.add(index)
    return indices


def check_supplies(view, voltage):
    faults = []
    for net, volts in ((POWER, voltage), (GROUND, 0.0)):
        found = view.voltages.get(net)
        if found is None:
            faults.append(f"no voltage_map entry for {net}")
        elif abs(found - volts) > 1e-6:
            faults.append(f"voltage_map {net} is {found:g} V, not {volts:g} V")
    if set(view.pg_pins) != set(PG_TYPES):
        faults.append(f"pg_pins {', '.join(sorted(view.pg_pins)) or 'none'}, not {POWER} and {GROUND}")
    for net, pg_type in PG_TYPES.items():
        if net not in view.pg_pins:
            continue
        attributes = view.pg_pins[net].attributes(view.lines)
        if attributes.get("pg_type") != pg_type:
            faults.append(f"pg_pin {net} has pg_type {attributes.get('pg_type')}, not {pg_type}")
        if attributes.get("voltage_name") != net:
            faults.append(f"pg_pin {net} has voltage_name {attributes.get('voltage_name')}, not {net}")
    wrong = []
    for pin in view.pins:
        attributes = pin.attributes(view.lines)
        for attribute, net in RELATED.items():
            value = attributes.get(attribute)
            if value != net:
                wrong.append(f"{pin.name} (line {pin.index + 1}) has {attribute} {value or 'missing'}")
    if wrong:
        shown = "; ".join(wrong[:5]) + (f"; and {len(wrong) - 5} more" if len(wrong) > 5 else "")
        faults.append(f"{len(wrong)} related pins are not {POWER} and {GROUND}: {shown}")
    return faults


def check_unchanged(view, model):
    """The view less its supply lines must equal the written model less its own."""
    view_skip = supply_indices(view)
    model_skip = supply_indices(model)
    kept_view = [(index, line) for index, line in enumerate(view.lines) if index not in view_skip]
    kept_model = [(index, line) for index, line in enumerate(model.lines) if index not in model_skip]
    for (view_index, view_line), (model_index, model_line) in zip(kept_view, kept_model):
        if view_line != model_line:
            return [f"line {view_index + 1} '{view_line.strip()}' differs from the model's line {model_index + 1} "
                    f"'{model_line.strip()}'"]
    if len(kept_view) != len(kept_model):
        return [f"{len(kept_view)} lines besides the supplies, and the written model has {len(kept_model)}"]
    return []


def run_session(command, view, work, label):
    wrapper = work / f"{label}.v"
    log = work / f"{label}.log"
    environment = {"LIBERTY_VIEW": str(view), "LIBERTY_WRAPPER": str(wrapper)}
    try:
        result = subprocess.run(shlex.split(command) + [str(READBACK)], capture_output=True, text=True,
                                timeout=SESSION_SECONDS, env={**os.environ, **environment})
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = ""
        status = f"a time-out after {SESSION_SECONDS} s"
    except OSError as error:
        output = ""
        status = f"no start ({error.strerror})"
    log.write_text(output)
    lines = output.splitlines()
    if status != 0 or "readback done" not in lines:
        tail = " | ".join(line.strip() for line in lines[-3:])
        raise Fault(f"the session on {view} ended with {status} before its last line ({log}): {tail}")

    session = {"ports": {}, "arcs": Counter(), "linked": None, "messages": []}
    for line in lines:
        words = line.split()
        if line.startswith("readback port ") and len(words) == 4:
            session["ports"][words[2]] = words[3]
        elif line.startswith("readback arcs ") and len(words) >= 6:
            session["arcs"][(words[2], words[3], " ".join(words[4:-1]), int(words[-1]))] += 1
        elif line.startswith("readback linked pins ") and len(words) == 4:
            session["linked"] = int(words[3])
        elif MESSAGE.match(line):
            general = re.sub(r"\S+\.(lib|v)\b", "<file>", line.strip())
            session["messages"].append(re.sub(r"\bline \d+", "line <n>", general))
        elif line.startswith("readback ") and words[1] not in ("cell", "done"):
            raise Fault(f"cannot read the line '{line}' of {log}")
    return session


def check_session(name, command, view, view_path, model_path, work):
    faults = []
    session = run_session(command, view_path, work, f"{name}_view")
    reference = run_session(command, model_path, work, f"{name}_model")

    ports = session["ports"]
    power = sorted(port for port, direction in ports.items() if direction == "power")
    ground = sorted(port for port, direction in ports.items() if direction == "ground")
    if power != [POWER] or ground != [GROUND]:
        faults.append(f"power ports {', '.join(power) or 'none'} and ground ports {', '.join(ground) or 'none'}, "
                      f"not {POWER} and {GROUND}")
    signals = {port for port, direction in ports.items() if direction not in ("power", "ground")}
    pins = {pin.name for pin in view.pins}
    if signals != pins:
        faults.append(f"{len(signals - pins)} ports that the file has no pin group for and "
                      f"{len(pins - signals)} pin groups that the session has no port for")
    if session["linked"] != len(pins):
        faults.append(f"{session['linked']} pins on the linked instance, not {len(pins)}")
    if ports != reference["ports"]:
        faults.append("the ports differ from those of the written model")

    arc_sets = sum(session["arcs"].values())
    arcs = sum(key[3] * count for key, count in session["arcs"].items())
    if session["arcs"] != reference["arcs"]:
        changed = sorted((session["arcs"] - reference["arcs"]) + (reference["arcs"] - session["arcs"]))
        faults.append(f"{arc_sets} arc sets, {sum(reference['arcs'].values())} in the written model, "
                      f"{len(changed)} kinds differ, first {' '.join(map(str, changed[0]))}")
    if not arc_sets:
        faults.append("no timing arcs")

    new = [message for message in session["messages"] if message not in reference["messages"]]
    faults += [f"new message: {message}" for message in new]
    faults += [f"message on the supplies: {message}" for message in session["messages"]
               if message not in new and SUPPLY_WORDS.search(message)]
    summary = (f"power {', '.join(power) or 'none'}, ground {', '.join(ground) or 'none'}, "
               f"{len(signals)} signal pins, {session['linked']} pins linked, {arc_sets} arc sets with {arcs} arcs "
               f"({sum(reference['arcs'].values())} sets in the written model)")
    common = [message for message in session["messages"] if message not in new]
    if common:
        summary += "; messages as on the written model: " + " | ".join(common)
    elif not new:
        summary += "; no message"
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the hand-off view")
    parser.add_argument("--model", required=True, help="the view as the router wrote it")
    parser.add_argument("--voltage", type=float, required=True, help=f"{POWER} at the view's corner, in V")
    parser.add_argument("--name", required=True, help="the corner, for the messages")
    parser.add_argument("--timer", action="append", required=True, metavar="NAME=COMMAND",
                        help="a timing session that runs a Tcl file given last")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and wrappers")
    args = parser.parse_args()

    prefix = f"liberty_check {args.name}"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        view = read_view(args.view)
        model = read_view(args.model)
    except Fault as fault:
        print(f"{prefix}: FAIL {fault}")
        return 1

    faults += check_supplies(view, args.voltage)
    faults += check_unchanged(view, model)
    volts = {net: "none" if view.voltages.get(net) is None else f"{view.voltages[net]:g} V" for net in (POWER, GROUND)}
    print(f"{prefix}: {args.view}, voltage_map {POWER} {volts[POWER]} and {GROUND} {volts[GROUND]}, "
          f"pg_pins {', '.join(sorted(view.pg_pins)) or 'none'}, {len(view.pins)} pins")
    for timer in args.timer:
        name, _, command = timer.partition("=")
        if not command:
            print(f"{prefix}: FAIL the timer '{timer}' is not NAME=COMMAND")
            return 1
        try:
            found, summary = check_session(name, command, view, args.view, args.model, work)
        except Fault as fault:
            found, summary = [str(fault)], "did not run"
        faults += [f"{name}: {fault}" for fault in found]
        print(f"{prefix} {name}: {summary}")

    for fault in faults:
        print(f"{prefix}: FAIL {fault}")
    if faults:
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
