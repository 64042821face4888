#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CELL = re.compile(r"(spare_g\d{3})_([a-z]+?)(\d+)$")
TIE_NET = re.compile(r"(spare_g\d{3})_(lo|hi)\d*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# CONNECTIVITY
# A level as cells with their pin nets, the nets of its ports and a rule for
# output pins. The spare cells and the clock paths use only the output pins
# of the standard cells unless the caller knows better.
class Design:
    def __init__(self, cells, ports, output=None):
        self.cells = cells
        self.ports = ports
        self.output = output or (lambda master, pin: pin in OUTPUT_PINS)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.output(master, pin)}


def read_verilog(path):
    text = re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S))
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise InputError(f"{path} holds no cell")
    ports = {}
    for _, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if name:
                ports[name] = name
    return Design(cells, ports)


def from_def_nets(components, nets, output=None):
    """A design from DEF components ({name: master}) and nets ({net: [(inst, pin)]}, PIN for a port)."""
    cells = {name: (master, {}) for name, master in components.items()}
    ports = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                ports[net] = pin
            elif inst in cells:
                cells[inst][1][pin] = net
    return Design(cells, ports, output)


def read_def(path):
    text = read_text(path)

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        if not found:
            raise InputError(f"{path} has no {name} section")
        return [part.strip() for part in found.group(1).split(";") if part.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    nets = {}
    for statement in section("NETS"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1]] = [(inst, pin) for inst, pin in members if not inst.lstrip("-").isdigit()]
    return from_def_nets(components, nets)


# CLASSIFICATION
# A gate is used once its GATE leaves its own group's tie-low nets. A
# register is used once D leaves a tie-low or RESET_B a tie-high net of its
# group, or once its group's gate0 is used. Any other spare cell is used
# once an input leaves its group's tie nets. A group is whole while none of
# its cells is used.
class Usage:
    def __init__(self, design, listed=None):
        self.design = design
        self.groups = {}
        self.kind = {}
        self.reason = {}
        names = listed if listed is not None else [name for name in design.cells if CELL.match(name)]
        for name in names:
            match = CELL.match(name)
            if not match:
                raise InputError(f"{name} is no spare cell name")
            if name not in design.cells:
                raise InputError(f"spare {name} is not in the netlist")
            group = self.groups.setdefault(match.group(1), {"cells": [], "lo": set(), "hi": set()})
            group["cells"].append(name)
            role = match.group(2)
            self.kind[name] = {"reg": "register", "gate": "gate", "tielo": "tie", "tiehi": "tie"}.get(role, "logic")
        for net in set(design.driver) | set(design.loads):
            match = TIE_NET.match(net)
            if match and match.group(1) in self.groups:
                self.groups[match.group(1)][match.group(2)].add(net)

        # GATES AND LOGIC
        for name, kind in self.kind.items():
            group = self.groups[self.group_of(name)]
            if kind == "gate":
                net = design.net(name, "GATE")
                if net not in group["lo"]:
                    self.reason[name] = f"GATE on {net}"
            elif kind == "logic":
                for pin, net in sorted(design.inputs(name).items()):
                    if net not in group["lo"] | group["hi"]:
                        self.reason[name] = f"{pin} on {net}"
                        break

        # REGISTERS
        self.own_use = {}
        for name, kind in self.kind.items():
            if kind != "register":
                continue
            group_name = self.group_of(name)
            group = self.groups[group_name]
            data, reset = design.net(name, "D"), design.net(name, "RESET_B")
            if data not in group["lo"]:
                self.own_use[name] = f"D on {data}"
            elif reset not in group["hi"]:
                self.own_use[name] = f"RESET_B on {reset}"
            gate = f"{group_name}_gate0"
            if name in self.own_use:
                self.reason[name] = self.own_use[name]
            elif gate in self.reason:
                self.reason[name] = f"{gate} used"

        self.faults = self.find_faults()

    def group_of(self, name):
        return CELL.match(name).group(1)

    def used(self, name):
        return name in self.reason

    def cells(self, kind=None, used=None):
        return sorted(name for name, each in self.kind.items()
                      if (kind is None or each == kind) and (used is None or self.used(name) == used))

    def whole(self):
        return sorted(group for group, entry in self.groups.items()
                      if not any(self.used(name) for name in entry["cells"]))

    # CLOCK PATHS
    # Buffers and inverters of a clock tree are passed through. A path ends at
    # a port, at a clock gate's GCLK, or at anything else it cannot pass.
    def clock_source(self, net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in self.design.ports:
                return "port", self.design.ports[net]
            driver = self.design.driver.get(net)
            if driver is None:
                return "undriven", net
            name, pin = driver
            inputs = self.design.inputs(name)
            if pin == "GCLK":
                return "gate", name
            if len(inputs) != 1:
                return "cell", name
            net = next(iter(inputs.values()))
        return "loop", net

    def first_gate(self, register):
        return self.clock_source(self.design.net(register, "CLK"))

    def gates_above(self, register):
        gates = []
        kind, source = self.first_gate(register)
        while kind == "gate" and source not in gates:
            gates.append(source)
            kind, source = self.clock_source(self.design.net(source, "CLK"))
        return gates

    def behind(self, gate):
        """Registers whose clock passes the gate, through buffers, inverters and further gates."""
        found = set()
        work = [self.design.net(gate, "GCLK")]
        seen = set()
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.design.loads.get(net, []):
                master, pins = self.design.cells[name]
                outputs = [each for each_pin, each in pins.items() if self.design.output(master, each_pin)]
                if pin == "CLK" and "GCLK" in pins:
                    work.append(pins["GCLK"])
                elif pin == "CLK":
                    found.add(name)
                elif len(self.design.inputs(name)) == 1:
                    work.extend(outputs)
        return found

    # FAULTS
    def find_faults(self):
        faults = []
        for name in self.cells("register", used=False):
            group = self.group_of(name)
            kind, source = self.first_gate(name)
            if kind == "gate" and source == f"{group}_gate0":
                continue
            if kind == "port":
                faults.append(f"free spare register {name} on the free clock {source}")
            elif kind == "gate" and self.used(source):
                faults.append(f"free spare register {name} behind the used gate {source} ({self.reason[source]})")
            elif kind == "gate":
                faults.append(f"free spare register {name} behind {source}, not behind {group}_gate0")
            else:
                faults.append(f"free spare register {name} clocked from {source}, not behind {group}_gate0")

        # A register that a fix has used gets no clock edge while a spare gate
        # above it is shut.
        for name in sorted(self.own_use):
            shut = [gate for gate in self.gates_above(name) if gate in self.kind and not self.used(gate)]
            if shut:
                faults.append(f"used spare register {name} ({self.reason[name]}) behind the closed gate {shut[0]}")

        # An open spare gate must serve a register that a fix has used, or
        # its free registers would toggle for nothing.
        for name in self.cells("gate", used=True):
            registers = self.behind(name)
            if any(register in self.own_use or register not in self.kind for register in registers):
                continue
            net = self.design.net(name, "GATE")
            driver = self.design.driver.get(net)
            tie = TIE_NET.match(net or "")
            high = (tie and tie.group(2) == "hi") or (driver and "tiehi" in self.design.cells[driver[0]][0])
            how = "tied high" if high else f"on {net}"
            faults.append(f"spare gate {name} is open (GATE {how}) with only free registers behind it "
                          f"({len(registers)})")
        return faults

    def summary(self):
        counts = []
        for kind in ("register", "gate", "logic"):
            total = len(self.cells(kind))
            counts.append(f"{kind} {total - len(self.cells(kind, used=True))} free of {total}")
        return (f"{len(self.groups)} groups, {len(self.whole())} whole; " + ", ".join(counts)
                + f"; {len(self.faults)} faults")


def read_listed(path):
    try:
        record = json.loads(read_text(path))
        return [cell["name"] for group in record["groups"] for cell in group["cells"]]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the spare groups of {path}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Free and used spare cells of a level, and faults of the spare clocks.")
    parser.add_argument("--level", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the level")
    source.add_argument("--def", dest="def_path", help="DEF of the level, with its NETS section")
    parser.add_argument("--spares", help="spares.json of the level; without it every spare_ name counts")
    parser.add_argument("--out", help="report of every used spare cell and fault")
    args = parser.parse_args()

    try:
        design = read_verilog(args.netlist) if args.netlist else read_def(args.def_path)
        usage = Usage(design, read_listed(args.spares) if args.spares else None)
        if not usage.groups:
            raise InputError("no spare group")
    except InputError as error:
        print(f"spare use: {args.level}: {error}", file=sys.stderr)
        return 2

    lines = [f"spare use: {args.level} {usage.summary()}"]
    lines += [f"used {name} ({usage.kind[name]}): {usage.reason[name]}" for name in usage.cells(used=True)
              if usage.kind[name] != "tie"]
    lines += [f"FAULT {fault}" for fault in usage.faults]
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [line for line in lines if line.startswith("FAULT")][:20]))
    return 1 if usage.faults else 0


if __name__ == "__main__":
    sys.exit(main())
