"""Flat gate-level netlists as synthesis writes them, and the cells' pin directions."""

import re
from dataclasses import dataclass, field
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(rf"\.({IDENT})\s*\(\s*(\{{[^}}]*\}}|{IDENT}(?:\s*\[\d+\])?)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """A name without the Verilog escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A name as Verilog must write it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    top: str
    ports: dict
    instances: dict
    text: str

    def drivers(self, directions):
        """Net to (instance, pin) of its driver, with ("port", name) for inputs."""
        found = {}
        for name, direction in self.ports.items():
            if direction == "input":
                found[name] = ("port", name)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if net is not None and directions.get(inst.cell, {}).get(pin) == "output":
                    found[net] = (inst.name, pin)
        return found

    def loads(self, directions):
        """Net to the (instance, pin) pairs that read it, with ("port", name) for outputs."""
        found = {}
        for name, direction in self.ports.items():
            if direction == "output":
                found.setdefault(name, []).append(("port", name))
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if net is not None and directions.get(inst.cell, {}).get(pin) == "input":
                    found.setdefault(net, []).append((inst.name, pin))
        return found


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    if not module:
        raise SystemExit(f"{path}: no module")
    ports = {}
    for kind, high, low, names in DECLARATION.findall(text):
        if kind == "wire":
            continue
        for name in names.split(","):
            name = plain(name)
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    body = text[text.index(";", module.end()) + 1:]
    for cell, name, connections in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        inst = Instance(plain(name), cell)
        for pin, net in CONNECTION.findall(connections):
            pin = plain(pin)
            if net.startswith("{"):
                # A concatenation names the bus from its highest bit down
                bits = [part for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                inst.pins[pin] = plain(re.sub(r"\s+", "", net)) if net else None
        instances[inst.name] = inst
    if not instances:
        raise SystemExit(f"{path}: no instances")
    return Netlist(plain(module.group(1)), ports, instances, text)


def read_directions(paths):
    """Cell to pin to direction, from Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?([^\"\)]+)\"?\s*\)", line)
            if match and cell:
                pin = ("bus", match.group(1))
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pin:
                if isinstance(pin, tuple):
                    directions[cell][pin[1] + "[*]"] = match.group(1)
                else:
                    directions[cell][pin] = match.group(1)
                pin = None
    # Bus pins of macros, one entry a bit
    for cell, pins in directions.items():
        for name in [name for name in pins if name.endswith("[*]")]:
            for bit in range(256):
                pins.setdefault(f"{name[:-3]}[{bit}]", pins[name])
    return directions
