#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the Oconee-DBF block implementation specification (Floorplan,
# Targets) and of the Oconee-DBF specification (DFT).
TARGETS = {
    "utilization": 0.52,
    "die_area_um2": 3310609.0,
    "aspect_ratio": 3.5,
    "macro_halo": 40.0,
    "pin_channel": 150.0,
    "signal_layers": "Metal1-Metal5",
    "supply_layer": "TopMetal1",
    "chain_clocks": ["clk"] * 7 + ["pclk"],
    "north_orient": "R0",
    "south_orient": "MX",
}
UTILIZATION_TOLERANCE = 0.005
# A target that the release cannot meet stands as a listed miss, with the
# figure that the floorplan gives and the reason, and passes at that figure
# alone. Release 4.0 takes the chip's slot of at most 3,310,609 um2, 20%
# below release 1.0's die, and release 4.0's cells and macros fill 65.45%
# of its core (a 52% start would need 4.05 mm2).
LISTED_MISSES = {"utilization": (0.6545, 0.0005, "the chip's slot of release 4.0")}
SCAN_GROWTH_TOLERANCE = 0.05
MID_HEIGHT_TOLERANCE_UM = 5.0
MAX_FANOUT = 8
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def tcl_words(text):
    """The elements of a Tcl list, with one level of braces taken off."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    settings, pending = {}, None
    for line in Path(path).read_text().splitlines():
        if pending:
            pending[1].append(line)
            text = "\n".join(pending[1])
            if text.count("{") == text.count("}"):
                settings[pending[0]] = text.strip()[1:-1]
                pending = None
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.count("{") != value.count("}"):
            pending = (name, [value])
        elif value.startswith("{"):
            settings[name] = value[1:-1]
        else:
            settings[name] = value
    return settings


class Lef:
    def __init__(self):
        self.macros = {}
        self.routing_layers = []
        self.site = None

    def read(self, path):
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            if match.group(1) not in self.routing_layers:
                self.routing_layers.append(match.group(1))
        site = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
        if site and not self.site:
            self.site = (float(site.group(1)), float(site.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {},
                     "block": bool(re.search(r"CLASS\s+BLOCK", body))}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                macro["pins"][pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            self.macros[name] = macro


class Def:
    def __init__(self, text):
        self.text = text
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)((?:\s+\+[^;]*)?);", self.section("COMPONENTS"), re.M):
            name, master, rest = match.groups()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            self.components[unescape(name)] = {
                "master": master,
                "location": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
                "orient": placed.group(3) if placed else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", self.section("PINS"), re.M | re.S):
            name, net, rest = match.groups()
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            self.pins[unescape(name)] = {
                "net": unescape(net),
                "use": (re.search(r"\+ USE (\w+)", rest) or [None, "SIGNAL"])[1],
                "shapes": [(layer, *(int(value) / self.units for value in rect)) for layer, *rect in layers],
                "location": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
            }
        self.nets = {}
        self.pin_nets = {}
        self.routed_layers = set()
        for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", self.section("NETS"), re.M | re.S):
            name, body = match.groups()
            name = unescape(name)
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
            self.nets[name] = members
            for member in members:
                self.pin_nets[member] = name
            self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        special = self.section("SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special))
        self.special_vias = set(re.findall(r"\)\s+(\S*[Vv]ia\S*)", special))
        self.stripes = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\([^)]*\)\s+\(", special))

    def section(self, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", self.text, re.M | re.S)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def um_rect(location, size, orient):
    x, y = location
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


def place_rect(rect, location, size, orient):
    """A LEF rectangle of a macro, where the DEF puts the macro."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    return (location[0] + x1, location[1] + y1, location[0] + x2, location[1] + y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, lef, settings, figures, synchronisers, chains):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.figures = figures
        self.synchronisers = synchronisers
        self.chains = chains
        self.failures = []
        self.misses = []
        self.passed = 0
        self.capture_flops = set()

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition

    def number(self, name):
        return float(self.settings[name])

    def master(self, name):
        return self.lef.macros.get(self.design.components[name]["master"])

    def core(self):
        return tuple(float(value) for value in self.figures["core_um"].split())

    def macros(self):
        return sorted(name for name, component in self.design.components.items()
                      if self.lef.macros.get(component["master"], {}).get("block"))

    def box(self, name):
        component = self.design.components[name]
        return um_rect(component["location"], self.master(name)["size"], component["orient"])

    # Settings against the specification
    def check_settings(self):
        self.expect(abs(self.number("die_area_limit") - TARGETS["die_area_um2"]) < 1e-6,
                    f"setting die_area_limit is {self.settings['die_area_limit']}, the target is {TARGETS['die_area_um2']:.0f}")
        for name in ("aspect_ratio", "pin_channel"):
            self.expect(abs(self.number(name) - TARGETS[name]) < 1e-6,
                        f"setting {name} is {self.settings[name]}, the target is {TARGETS[name]}")
        self.expect(self.number("macro_halo") >= TARGETS["macro_halo"] - 1e-6,
                    f"setting macro_halo is {self.settings['macro_halo']}, below {TARGETS['macro_halo']}")
        self.expect(self.settings["signal_layers"] == TARGETS["signal_layers"],
                    f"signal layers are {self.settings['signal_layers']}, the target is {TARGETS['signal_layers']}")
        self.expect(tcl_words(self.settings["scan_chain_clocks"]) == TARGETS["chain_clocks"],
                    f"chain clocks are {self.settings['scan_chain_clocks']}")
        for row in ("north", "south"):
            self.expect(self.settings[f"{row}_orient"] == TARGETS[f"{row}_orient"],
                        f"{row} row orientation is {self.settings[f'{row}_orient']}")

    # Outline and utilization
    def check_outline(self):
        x1, y1, x2, y2 = self.core()
        width, height = x2 - x1, y2 - y1
        die_width, die_height = self.design.die[2] - self.design.die[0], self.design.die[3] - self.design.die[1]
        self.expect(die_width * die_height <= TARGETS["die_area_um2"],
                    f"die of {die_width:.2f} x {die_height:.2f} um is {die_width * die_height:.0f} um2, "
                    f"over the slot's {TARGETS['die_area_um2']:.0f}")
        self.expect(abs(die_width / die_height / TARGETS["aspect_ratio"] - 1) < 0.01,
                    f"die of {die_width:.1f} x {die_height:.1f} um is {die_width / die_height:.3f}:1")
        rows = self.design.rows
        if self.expect(rows, "the DEF has no rows"):
            site_width, row_height = self.lef.site
            bounds = (min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
            self.expect(all(abs(a - b) < site_width for a, b in zip(bounds, (x1, y1, x2, y2))),
                        f"rows span {bounds}, the floorplan's core is {(x1, y1, x2, y2)}")
        planned = sum(float(self.figures[key]) for key in ("cell_area_um2", "scan_growth_um2", "macro_area_um2"))
        share = planned / (width * height)
        if abs(share - TARGETS["utilization"]) > UTILIZATION_TOLERANCE and "utilization" in LISTED_MISSES:
            figure, tolerance, reason = LISTED_MISSES["utilization"]
            listed = abs(share - figure) <= tolerance
            if listed:
                self.misses.append(f"starting utilization {100 * share:.2f}% against {100 * TARGETS['utilization']:g}%, "
                                   f"{reason}")
            self.expect(listed, f"starting utilization is {100 * share:.2f}%, neither the target "
                                f"{100 * TARGETS['utilization']:g}% nor the listed miss's {100 * figure:.2f}%")
        else:
            self.expect(abs(share - TARGETS["utilization"]) <= UTILIZATION_TOLERANCE,
                        f"starting utilization is {100 * share:.1f}%")
        macro_area = sum(self.master(name)["size"][0] * self.master(name)["size"][1] for name in self.macros())
        self.expect(abs(macro_area - float(self.figures["macro_area_um2"])) < 1.0,
                    f"macros cover {macro_area:.0f} um2, the floorplan counted {self.figures['macro_area_um2']}")
        twins = dict(zip(*[iter(tcl_words(self.settings["scan_swap"]))] * 2))
        plain = {scan: flop for flop, scan in twins.items()}
        growth = 0.0
        for component in self.design.components.values():
            if component["master"] in plain:
                scan = self.lef.macros[component["master"]]["size"]
                flop = self.lef.macros[plain[component["master"]]]["size"]
                growth += scan[0] * scan[1] - flop[0] * flop[1]
        estimate = float(self.figures["scan_growth_um2"])
        self.expect(abs(growth - estimate) <= SCAN_GROWTH_TOLERANCE * estimate,
                    f"scan added {growth:.0f} um2, the floorplan allowed {estimate:.0f}")

    # Macro rows: order, orientation, flush edges, channels, halos, pin faces
    def row_members(self, row):
        members = []
        for group in tcl_words(self.settings[f"{row}_row"]):
            if group in ("channel", "open"):
                members.append(group)
                continue
            master, pattern = tcl_words(group)
            found = sorted(name for name in self.macros() if self.design.components[name]["master"] == master
                           and fnmatch.fnmatchcase(name.split(".")[0], pattern))
            self.expect(found, f"no macro of {master} matches {pattern}")
            members += found
        return members

    def check_rows(self):
        x1, y1, x2, y2 = self.core()
        site_width = self.lef.site[0]
        channel = self.number("pin_channel")
        rows = {row: self.row_members(row) for row in ("north", "south")}
        placed = [name for members in rows.values() for name in members if name not in ("channel", "open")]
        self.expect(sorted(placed) == self.macros(), "the rows do not hold every macro exactly once")
        for row, members in rows.items():
            orient = DEF_ORIENT[TARGETS[f"{row}_orient"]]
            needed = sum(self.master(name)["size"][0] for name in members if name not in ("channel", "open"))
            needed += channel * members.count("channel")
            needed += self.number("min_macro_gap") * sum(1 for a, b in zip(members, members[1:])
                                                         if not {"channel", "open"} & {a, b})
            self.expect(x2 - x1 >= needed - 1e-6, f"{row} row needs {needed:.1f} um, the core is {x2 - x1:.1f} um")
            left = x1
            for index, name in enumerate(members):
                if name == "open":
                    continue
                if name == "channel":
                    following = next((member for member in members[index + 1:] if member != "open"), None)
                    right = self.box(following)[0] if following else x2
                    if "open" in members[index + 1:index + 2]:
                        self.expect(right - left >= channel - site_width,
                                    f"{row} pin channel and open stretch are {right - left:.2f} um wide")
                    else:
                        self.expect(abs(right - left - channel) <= site_width,
                                    f"{row} pin channel is {right - left:.2f} um wide")
                    continue
                box = self.box(name)
                component = self.design.components[name]
                self.expect(component["orient"] == orient, f"{name} is {component['orient']}, the {row} row wants {orient}")
                if row == "north":
                    self.expect(abs(box[3] - y2) < 0.01, f"{name} is not flush with the core top")
                else:
                    self.expect(abs(box[1] - y1) < 0.01, f"{name} is not flush with the core bottom")
                if index == 0:
                    self.expect(abs(box[0] - x1) < 0.01, f"{name} is not flush with the core's west edge")
                if index == len(members) - 1:
                    self.expect(0 <= x2 - box[2] <= site_width, f"{name} is not flush with the core's east edge")
                if index and members[index - 1] not in ("channel", "open"):
                    self.expect(box[0] - left >= self.number("min_macro_gap") - 1e-6,
                                f"{name} is {box[0] - left:.1f} um from its west neighbour")
                self.expect(box[0] >= left - 1e-6, f"{name} is out of the row's west to east order")
                left = box[2]
                self.check_pin_face(name, row)

    def check_pin_face(self, name, row):
        component = self.design.components[name]
        macro = self.master(name)
        rects = [place_rect(rect, component["location"], macro["size"], component["orient"])
                 for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        box = self.box(name)
        edge = box[1] if row == "north" else box[3]
        self.expect(rects and all(abs((r[1] if row == "north" else r[3]) - edge) < 1.0 for r in rects),
                    f"the pins of {name} do not face the logic band")

    def check_capture(self):
        """The flops that capture each macro's read data lie just outside its halo, on the pin side."""
        twins = dict(zip(*[iter(tcl_words(self.settings["scan_swap"]))] * 2))
        scan_masters = set(twins.values())
        reach = self.number("macro_halo") + self.number("capture_band") + self.lef.site[1]
        y1, y2 = self.core()[1], self.core()[3]
        for name in self.macros():
            box = self.box(name)
            edge = box[1] if box[1] > (y1 + y2) / 2 else box[3]
            frontier = {self.design.pin_nets.get((name, pin)) for pin in self.master(name)["pins"]
                        if pin.startswith("A_DOUT")} - {None}
            flops = set()
            for _ in range(int(self.settings["capture_depth"])):
                following = set()
                for net in frontier:
                    for inst, pin in self.design.nets.get(net, []):
                        component = self.design.components.get(inst)
                        macro = self.lef.macros.get(component["master"]) if component else None
                        if macro is None or macro["block"] or macro["pins"].get(pin, {}).get("direction") != "INPUT":
                            continue
                        if component["master"] in scan_masters:
                            if pin == "D":
                                flops.add(inst)
                            continue
                        following |= {self.design.pin_nets.get((inst, out)) for out, info in macro["pins"].items()
                                      if info["direction"] == "OUTPUT"} - {None}
                frontier = following
            self.capture_flops |= flops
            if not self.expect(flops, f"no flop captures the read data of {name}"):
                continue
            far = [flop for flop in flops if abs(self.design.components[flop]["location"][1] - edge) > reach]
            self.expect(not far, f"{len(far)} read-data flops of {name} are over {reach:.1f} um from its pin edge")

    def check_macros(self):
        x1, y1, x2, y2 = self.core()
        grid = 0.005
        boxes = {name: self.box(name) for name in self.macros()}
        for name, box in boxes.items():
            self.expect(all(abs(value / grid - round(value / grid)) < 1e-6 for value in box[:2]),
                        f"{name} is off the manufacturing grid")
            self.expect(box[0] >= x1 - 1e-6 and box[1] >= y1 - 1e-6 and box[2] <= x2 + 1e-6 and box[3] <= y2 + 1e-6,
                        f"{name} lies outside the core")
            halo = self.design.components[name]["halo"]
            self.expect(halo is not None and min(halo) >= self.number("macro_halo") - 1e-6,
                        f"{name} has halo {halo}, the floorplan wants {self.settings['macro_halo']} um")
        names = sorted(boxes)
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                self.expect(not overlaps(boxes[name], boxes[other]), f"{name} overlaps {other}")

        # Keep-outs: no row and no cell inside a macro or its halo
        halo = self.number("macro_halo")
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        row_height = self.lef.site[1]
        crossing = [row for row in self.design.rows
                    if any(overlaps((row[0], row[1], row[2], row[1] + row_height), keepout) for keepout in keepouts)]
        self.expect(not crossing, f"{len(crossing)} rows run into a macro keep-out")
        intruders = []
        for name, component in self.design.components.items():
            macro = self.lef.macros.get(component["master"])
            if macro is None or macro["block"] or component["location"] is None:
                continue
            box = um_rect(component["location"], macro["size"], component["orient"])
            if any(overlaps(box, keepout) for keepout in keepouts):
                intruders.append(name)
        self.expect(not intruders, f"{len(intruders)} cells lie in a macro keep-out, such as {intruders[:3]}")

    # Pins: sides, channels, the clock at mid-height, layers
    def check_pins(self):
        die = self.design.die
        x1, y1, x2, y2 = self.core()
        rows = {row: self.row_members(row) for row in ("north", "south")}
        halo = self.number("macro_halo")
        north_band = min(self.box(name)[1] for name in rows["north"][:1] if name != "channel") - halo
        south_band = max(self.box(name)[3] for name in rows["south"][:1] if name != "channel") + halo
        spans = {}
        for row, members in rows.items():
            index = members.index("channel")
            left = self.box(members[index - 1])[2] if index else x1
            following = next((member for member in members[index + 1:] if member != "open"), None)
            right = self.box(following)[0] if following else x2
            spans[row] = (left, right)
        layers = self.signal_layers()
        for name, pin in self.design.pins.items():
            if not self.expect(pin["location"] and pin["shapes"], f"pin {name} is not placed"):
                continue
            boxes = [(shape[0], pin["location"][0] + shape[1], pin["location"][1] + shape[2],
                      pin["location"][0] + shape[3], pin["location"][1] + shape[4]) for shape in pin["shapes"]]
            if pin["use"] in ("POWER", "GROUND"):
                self.expect(all(box[0] == TARGETS["supply_layer"] for box in boxes),
                            f"supply pin {name} is not on {TARGETS['supply_layer']}")
                continue
            self.expect(all(box[0] in layers for box in boxes), f"pin {name} is on a layer outside {layers}")
            layer, bx1, by1, bx2, by2 = boxes[0]
            side = ("west" if abs(bx1 - die[0]) < 0.01 else "east" if abs(bx2 - die[2]) < 0.01
                    else "north" if abs(by2 - die[3]) < 0.01 else "south" if abs(by1 - die[1]) < 0.01 else "inside")
            wanted = "west"
            for row in ("north", "south"):
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_words(self.settings[f"{row}_pins"])):
                    wanted = row
            if not self.expect(side == wanted, f"pin {name} is on the {side} edge, the floorplan wants {wanted}"):
                continue
            if wanted in spans:
                left, right = spans[wanted]
                self.expect(left - 1e-6 <= bx1 and bx2 <= right + 1e-6, f"pin {name} lies outside its pin channel")
            else:
                self.expect(south_band - 1e-6 <= by1 and by2 <= north_band + 1e-6,
                            f"pin {name} lies beside a macro on the west edge")
            if name == self.settings["mid_west_pin"]:
                middle = (by1 + by2) / 2
                self.expect(abs(middle - (y1 + y2) / 2) <= MID_HEIGHT_TOLERANCE_UM,
                            f"pin {name} is at {middle:.1f} um, mid-height is {(y1 + y2) / 2:.1f} um")

    def signal_layers(self):
        low, high = self.settings["signal_layers"].split("-")
        order = self.lef.routing_layers
        return order[order.index(low):order.index(high) + 1]

    def check_layers(self):
        layers = self.signal_layers()
        above = self.design.routed_layers - set(layers)
        self.expect(not above, f"signal wires on {sorted(above)}")
        barred = [layer for layer in self.lef.routing_layers
                  if self.lef.routing_layers.index(layer) > self.lef.routing_layers.index(TARGETS["supply_layer"])]
        used = self.design.special_layers | {via for via in self.design.special_vias if "Top2" in via or "TopVia2" in via}
        self.expect(not (used & set(barred)) and not any("Top2" in via or "TopVia2" in via for via in used),
                    f"the grid uses {sorted(used & set(barred)) or 'TopVia2'}, which belongs to the chip")
        for layer in ("Metal5", TARGETS["supply_layer"]):
            self.expect(layer in self.design.stripes, f"the grid has no straps on {layer}")

    # Scan: swap, chains, clocks, chain ends, the enable tree
    def cell_kind(self, master):
        macro = self.lef.macros.get(master)
        if macro is None:
            return None
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        inputs = [name for name, pin in signals.items() if pin["direction"] == "INPUT"]
        outputs = [name for name, pin in signals.items() if pin["direction"] == "OUTPUT"]
        if inputs == ["A"] and outputs in (["X"], ["Y"]):
            return "buffer" if outputs == ["X"] else "inverter"
        return None

    def loads(self, net):
        """(instance, pin, inverted) reached from a net through buffers and inverters."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                component = self.design.components.get(inst)
                kind = self.cell_kind(component["master"]) if component else None
                if kind and pin == "A":
                    output = "X" if kind == "buffer" else "Y"
                    queue.append((self.design.pin_nets.get((inst, output)), inverted ^ (kind == "inverter")))
                else:
                    found.append((inst, pin, inverted))
        return found

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                    return ("PIN", pin)
                continue
            component = self.design.components.get(inst)
            macro = self.lef.macros.get(component["master"]) if component else None
            if macro and macro["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, inst):
        net = self.design.pin_nets.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.design.components[source[0]]["master"]
            pins = self.lef.macros[master]["pins"]
            upstream = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if upstream is None:
                return None
            net = self.design.pin_nets.get((source[0], upstream))
        return None

    def feeding_flop(self, inst, scan_masters):
        net = self.design.pin_nets.get((inst, "D"))
        for _ in range(16):
            source = self.driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            master = self.design.components[source[0]]["master"]
            if master in scan_masters:
                return source[0]
            if self.cell_kind(master) is None:
                return None
            net = self.design.pin_nets.get((source[0], "A"))
        return None

    def check_scan(self):
        twins = dict(zip(*[iter(tcl_words(self.settings["scan_swap"]))] * 2))
        scan_masters = set(twins.values())
        components = self.design.components
        plain = [name for name, component in components.items() if component["master"] in twins]
        self.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")
        flops = {name for name, component in components.items() if component["master"] in scan_masters}
        clocks = tcl_words(self.settings["scan_chain_clocks"])
        self.expect(sorted(self.chains) == list(range(len(clocks))),
                    f"the chain file holds chains {sorted(self.chains)}, the settings {len(clocks)}")
        listed = [name for chain in self.chains.values() for name, _ in chain]
        self.expect(len(listed) == len(set(listed)) and set(listed) == flops,
                    f"the chains hold {len(set(listed))} of {len(flops)} scan flops")
        first_stages = set()
        def inside(name, prefix):
            return name == prefix or name.startswith(prefix + ".")

        for prefix in self.synchronisers:
            for name in flops:
                if inside(name, prefix):
                    source = self.feeding_flop(name, scan_masters)
                    if source is None or not inside(source, prefix):
                        first_stages.add(name)
        for index in sorted(self.chains):
            chain = [name for name, _ in self.chains[index]]
            if not chain or index >= len(clocks):
                continue
            self.expect(all(clock == clocks[index] for _, clock in self.chains[index]),
                        f"chain {index} is listed on another clock than {clocks[index]}")
            wrong = [name for name in chain if self.clock_root(name) != clocks[index]]
            self.expect(not wrong, f"chain {index} holds {len(wrong)} flops not clocked by {clocks[index]}, such as {wrong[:2]}")
            scan_in = f"{self.settings['scan_in_ports']}[{index}]"
            scan_out = f"{self.settings['scan_out_ports']}[{index}]"
            net = self.design.pins.get(scan_in, {}).get("net")
            broken = []
            for name in chain:
                if (name, "SCD", False) not in self.loads(net):
                    broken.append(name)
                net = self.design.pin_nets.get((name, "Q"))
            if ("PIN", scan_out, False) not in self.loads(net):
                broken.append(scan_out)
            self.expect(not broken, f"chain {index} is broken before {broken[:3]}")
            self.expect(chain[-1] not in first_stages, f"chain {index} ends on the synchroniser stage {chain[-1]}")

        enable = self.design.pins.get(self.settings["scan_enable_port"], {}).get("net")
        reached = self.loads(enable)
        fed = {inst for inst, pin, inverted in reached if pin == "SCE" and not inverted}
        self.expect(flops <= fed, f"{len(flops - fed)} scan flops miss the scan enable, such as {sorted(flops - fed)[:2]}")
        limit = MAX_FANOUT
        crowded, queue, seen = [], [enable], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            members = [member for member in self.design.nets.get(net, []) if member != self.driver(net)]
            if len(members) > limit:
                crowded.append(net)
            for inst, pin in members:
                component = components.get(inst)
                kind = self.cell_kind(component["master"]) if component else None
                if kind:
                    queue.append(self.design.pin_nets.get((inst, "X" if kind == "buffer" else "Y")))
        self.expect(not crowded, f"scan enable nets over a fanout of {limit}: {crowded[:3]}")

    def run(self):
        self.check_settings()
        self.check_outline()
        self.check_rows()
        self.check_macros()
        self.check_capture()
        self.check_pins()
        self.check_layers()
        self.check_scan()
        return self.failures


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            key, value = line.split(None, 1)
            figures[key] = value
    return figures


def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines()[1:]:
        if line.strip():
            chain, clock, _, name = line.split("\t")
            chains[int(chain)].append((name, clock))
    return chains


def read_synchronisers(path):
    return [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()]


def check(def_text, lef, args, settings_text=None, figures=None, synchronisers=None, chains=None):
    settings = read_settings(args.settings) if settings_text is None else settings_text
    checker = Checker(Def(def_text), lef, settings,
                      figures or read_figures(args.figures),
                      synchronisers if synchronisers is not None else read_synchronisers(args.synchronisers),
                      chains or read_chains(args.chains))
    failures = checker.run()
    for miss in checker.misses:
        print(f"check_floorplan: listed miss, {miss}")
    return failures, checker.passed


def broken_copies(text, args, lef):
    """Each copy breaks one target; the checker must refuse every one of them."""
    settings = read_settings(args.settings)
    figures = read_figures(args.figures)
    chains = read_chains(args.chains)
    first = re.search(r"^\s+- (\S+) (RM_\S+) \+ FIXED \( (-?\d+) (-?\d+) \) N( \+ HALO [-\d ]+)? ;", text, re.M)
    copies = {
        "orientation": (text.replace(first.group(0), first.group(0).replace(") N", ") FS")), {}),
        "halo": (text.replace(first.group(0), first.group(0).replace(first.group(5) or "", "")), {}),
        "outside": (text.replace(first.group(0), first.group(0).replace(f"( {first.group(3)} ", "( -5000 ")), {}),
    }
    pin = re.search(r"^(\s+- pix_data\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.M)
    copies["pin side"] = (text.replace(pin.group(0), f"{pin.group(1)}0 500000{pin.group(4)}"), {})
    copies["top metal"] = (text.replace("+ USE POWER\n      + ROUTED ", "+ USE POWER\n      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 1000 ) ( 5000 1000 )\n      NEW ", 1), {})
    second, _ = chains[0][1]
    escaped = re.escape(second.replace("[", "\\[").replace("]", "\\]"))
    copies["chain"] = (re.sub(rf" \( {escaped} SCD \)", "", text, count=1), {})
    copies["utilization"] = (text, {"figures": {**figures, "cell_area_um2": str(float(figures["cell_area_um2"]) * 0.8)}})
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    wider = die.group(0).replace(f" {die.group(3)} ", f" {int(int(die.group(3)) * 1.01)} ")
    copies["die area"] = (text.replace(die.group(0), wider, 1), {})
    copies["chain clock"] = (text, {"settings_text": {**settings, "scan_chain_clocks": "pclk " * 7 + "clk"}})
    last, _ = chains[0][-1]
    copies["chain end"] = (text, {"synchronisers": [last]})
    checker = Checker(Def(text), lef, settings, figures, read_synchronisers(args.synchronisers), chains)
    checker.run()
    flop = re.escape(sorted(checker.capture_flops)[0].replace("[", "\\[").replace("]", "\\]"))
    copies["capture"] = (re.sub(rf"^(\s+- {flop} \S+ \+ \w+ \( -?\d+ )(-?\d+)", r"\g<1>500000", text, count=1, flags=re.M), {})
    return copies


def selftest(args, lef):
    text = Path(args.def_file).read_text()
    folder = Path(args.selftest)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    failures, _ = check(text, lef, args)
    ok = not failures
    print(f"check_floorplan selftest: good copy {'passes' if ok else 'fails: ' + '; '.join(failures)}")
    for name, (broken, extra) in broken_copies(text, args, lef).items():
        (folder / f"{name.replace(' ', '_')}.def").write_text(broken)
        failures, _ = check(broken, lef, args, **extra)
        refused = bool(failures)
        ok &= refused
        print(f"check_floorplan selftest: {name}: {'refused, ' + failures[0] if refused else 'NOT refused'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--figures", required=True, help="the floorplan stage's figures")
    parser.add_argument("--synchronisers", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--selftest", metavar="FOLDER", help="run on broken copies, written to FOLDER")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    if args.selftest:
        ok = selftest(args, lef)
        print(f"check_floorplan selftest: {'PASS' if ok else 'FAIL'}")
        sys.exit(0 if ok else 1)

    failures, passed = check(Path(args.def_file).read_text(), lef, args)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {passed} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
