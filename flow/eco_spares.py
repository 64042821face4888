#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import itertools
import json
import random
import re
import sys
from pathlib import Path

import spare_use

# Patterns per signal. An 8-bit address decode is met about 64 times in the
# fair half and some 400 times in the quarter biased low (see variable).
PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# LIBERTY FUNCTIONS
# A function becomes a Python expression on integers that hold one bit per
# pattern. Inversion gives a negative integer, so every result is masked.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*+^'()&|])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"cannot read the function '{text}'")
    names = []
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = expression()
            position += 1
        elif token in ("0", "1"):
            result = "0" if token == "0" else "-1"
        else:
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = f"(~{result})"
        return result

    def term():
        nonlocal position
        result = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] not in "+|^)"):
            if tokens[position] in ("*", "&"):
                position += 1
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        nonlocal position
        result = term()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            result = f"({result} ^ {term()})"
        return result

    def expression():
        nonlocal position
        result = exclusive()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise InputError(f"cannot read the function '{text}'")
    return eval(f"lambda v: {code}"), names


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\}')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "kind": "comb"})
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    cell["kind"] = kind
                    cell["state"] = [part.strip().strip('"') for part in name.split(",")]
                elif kind == "statetable" and cell is not None:
                    cell["kind"] = "gate"
            elif match.group(3):
                if cell is None:
                    continue
                attribute, value = match.group(3), match.group(4).strip().strip('"')
                kinds = [kind for kind, _ in stack]
                if kinds[-1] in ("pin", "bus") and len(stack) == 3:
                    pin = stack[-1][1]
                    if attribute == "direction":
                        cell["pins"][pin] = value
                    elif attribute == "function":
                        cell["functions"][pin] = value
                    elif attribute in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                        cell.setdefault("enables", []).append(pin)
                    elif attribute == "clock_gate_clock_pin" and value == "true":
                        cell["clock"] = pin
                elif kinds[-1] in ("ff", "latch") and len(stack) == 3:
                    if attribute in ("next_state", "data_in"):
                        cell["next"] = value
                    elif attribute in ("clocked_on", "enable"):
                        cell["clock"] = value
                    elif attribute == "clear":
                        cell["clear"] = value
                    elif attribute == "preset":
                        cell["preset"] = value
                elif attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
            elif stack:
                kind, _ = stack.pop()
                if kind == "cell" and not stack[1:]:
                    cell = None
    for name, cell in cells.items():
        cell["compiled"] = {}
        for pin, function in cell["functions"].items():
            if cell["kind"] == "comb":
                cell["compiled"][pin] = compile_function(function)
        if cell["kind"] in ("ff", "latch"):
            cell["compiled_next"] = compile_function(cell["next"])
            if "clear" in cell:
                cell["compiled_clear"] = compile_function(cell["clear"])
    if not cells:
        raise InputError("the Liberty files hold no cell")
    return cells


def read_lef_directions(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = masters.setdefault(fields[1], {})
            elif fields[0] == "PIN" and master is not None:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and master is not None and pin is not None:
                master[pin] = fields[1].lower()
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return masters


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, liberty, macros):
        self.path = path
        self.liberty = liberty
        self.macros = macros
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.assigns = []
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        if "module" not in tokens or "endmodule" not in tokens:
            raise InputError(f"{path} holds no module")
        statement = []
        for token in tokens[tokens.index(";", tokens.index("module")) + 1:tokens.index("endmodule")]:
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def statement(self, tokens):
        if not tokens:
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name != ",":
                    self.widths[name.lstrip("\\")] = width
                    if tokens[0] != "wire":
                        self.directions[name.lstrip("\\")] = tokens[0]
            return
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left, right = self.expression(tokens[1:equal]), self.expression(tokens[equal + 1:])
            if len(left) != len(right):
                raise InputError(f"{self.path}: assign of unequal widths: {' '.join(tokens)}")
            self.assigns.extend(zip(left, right))
            return
        if len(tokens) < 3 or tokens[2] != "(":
            raise InputError(f"{self.path}: cannot read the statement {' '.join(tokens[:8])}")
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            position += 2
            expression = []
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            nets = self.expression(expression)
            if master in self.liberty and len(nets) == 1:
                if nets[0] is not None:
                    pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    if net is not None:
                        pins[f"{pin}[{bit}]" if len(nets) > 1 or pin not in self.macros.get(master, {}) else pin] = net
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.cells[name] = (master, pins)

    def expression(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d+'", token):
                base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:].replace("_", "")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                nets.extend(f"const{(value >> bit) & 1}" for bit in reversed(range(int(token.split("'")[0]))))
                continue
            name = token.lstrip("\\")
            if position < len(tokens) and tokens[position] == "[":
                if tokens[position + 2] == ":":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    position += 5
                else:
                    nets.append(f"{name}[{tokens[position + 1]}]")
                    position += 3
            else:
                nets.extend(self.bits(name))
        return nets

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def direction(self, master, pin):
        if master in self.liberty:
            return self.liberty[master]["pins"].get(pin)
        return self.macros.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin)) or self.macros.get(master, {}).get(pin)


# SIMULATION
# Every port, register output and macro output is a variable with its own
# random patterns, seeded by its name, so that two netlists see the same
# values wherever their names agree. A quarter of the patterns hold each
# variable mostly low and another quarter mostly high, so that wide decodes
# are met often enough.
def variable(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    quarter = PATTERNS // 4
    fair = generator.getrandbits(PATTERNS)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    keep = (1 << (2 * quarter)) - 1
    return (fair & keep) | (low << (2 * quarter)) | (high << (3 * quarter))


class Model:
    def __init__(self, netlist, held, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.liberty = netlist.liberty
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.gates = {}
        self.logic = []
        self.variables = {}
        self.constants = {"const0": 0, "const1": MASK}
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for port, direction in netlist.directions.items():
            for net in netlist.bits(port):
                if direction == "input":
                    self.driver[net] = ("port", net)
                    if port in held or net in held:
                        self.constants[net] = MASK if held.get(net, held.get(port)) else 0
                    else:
                        self.variables[net] = f"port:{net}"
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for name, (master, pins) in netlist.cells.items():
            cell = self.liberty.get(master)
            for pin, net in pins.items():
                direction = netlist.direction(master, pin)
                if direction is None:
                    raise InputError(f"{netlist.path}: no direction for pin {pin} of {master} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"{netlist.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if cell is None:
                        self.variables[net] = f"macro:{name}/{pin}"
                    elif cell["kind"] in ("ff", "latch"):
                        state = cell["functions"].get(pin, "")
                        self.variables[net] = f"register:{self.aliases.get(name, name)}" + ("~" if state in cell["state"][1:] else "")
                    elif cell["kind"] == "gate":
                        self.variables[net] = f"clock:{net}"
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None:
                continue
            if cell["kind"] in ("ff", "latch"):
                self.registers[name] = (master, pins)
            elif cell["kind"] == "gate":
                self.gates[name] = (master, pins)
            else:
                self.logic.append(name)
        self.logic_set = set(self.logic)
        self.order = self.sort_logic()

    def sort_logic(self):
        waiting = {}
        ready = []
        users = {}
        for name in self.logic:
            master, pins = self.netlist.cells[name]
            inputs = [net for pin, net in pins.items() if self.liberty[master]["pins"].get(pin) == "input"]
            count = 0
            for net in inputs:
                source = self.driver.get(net)
                if source and source[0] in self.logic_set:
                    users.setdefault(source[0], []).append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            raise InputError(f"{self.netlist.path}: the logic holds a loop")
        return order

    def value(self, signals, net):
        if net in signals:
            return signals[net]
        if net in self.constants:
            return self.constants[net]
        source = self.driver.get(net)
        if source and source[0] == "assign":
            return self.value(signals, source[1])
        if net in self.variables:
            return variable(self.variables[net].rstrip("~")) ^ (MASK if self.variables[net].endswith("~") else 0)
        return 0

    def simulate(self, extra=None):
        signals = {}
        for net in self.variables:
            signals[net] = self.value(signals, net)
        if extra:
            signals.update(extra)
        self.evaluate(signals, self.order)
        return signals

    def evaluate(self, signals, names, forced=None):
        for name in names:
            master, pins = self.netlist.cells[name]
            cell = self.liberty[master]
            inputs = {pin: self.value(signals, net) for pin, net in pins.items() if cell["pins"].get(pin) == "input"}
            if forced:
                for pin in inputs:
                    if (name, pin) in forced:
                        inputs[pin] = forced[(name, pin)]
            for pin, (function, _) in cell["compiled"].items():
                if pin in pins:
                    signals[pins[pin]] = function(inputs) & MASK

    # A register's next state on its free clock: the Liberty next state where
    # every gate on its clock path is open, its own output where one is shut.
    def clock_path(self, name):
        master, pins = self.netlist.cells[name]
        net = pins.get(self.liberty[master].get("clock", "CLK"))
        gates = []
        for _ in range(200):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return net, gates
            if source[0] == "assign":
                net = source[1]
                continue
            driver = source[0]
            driver_master, driver_pins = self.netlist.cells[driver]
            cell = self.liberty.get(driver_master)
            if cell and cell["kind"] == "gate":
                gates.append(driver)
                net = driver_pins[cell["clock"]]
            elif cell and cell["kind"] == "comb" and len([p for p in driver_pins if cell["pins"].get(p) == "input"]) == 1:
                net = next(n for p, n in driver_pins.items() if cell["pins"].get(p) == "input")
            else:
                return f"net:{net}", gates
        raise InputError(f"{self.netlist.path}: the clock path of {name} does not end")

    def gate_enable(self, signals, gate, forced=None):
        master, pins = self.netlist.cells[gate]
        enable = 0
        for pin in self.liberty[master].get("enables", []):
            value = forced.get((gate, pin)) if forced and (gate, pin) in forced else self.value(signals, pins[pin])
            enable |= value
        return enable

    def next_state(self, signals, name, forced=None):
        master, pins = self.netlist.cells[name]
        cell = self.liberty[master]
        names = cell["compiled_next"][1]
        inputs = {}
        for pin in names:
            inputs[pin] = forced[(name, pin)] if forced and (name, pin) in forced else self.value(signals, pins.get(pin, "const0"))
        state = cell["compiled_next"][0](inputs) & MASK
        output = variable(f"register:{self.aliases.get(name, name)}")
        root, gates = self.clock_path(name)
        enable = MASK
        for gate in gates:
            enable &= self.gate_enable(signals, gate, forced)
        return root, ((enable & state) | (~enable & output)) & MASK

    def clear(self, signals, name):
        master, pins = self.netlist.cells[name]
        cell = self.liberty[master]
        if "compiled_clear" not in cell:
            return 0
        function, names = cell["compiled_clear"]
        return function({pin: self.value(signals, pins.get(pin, "const1")) for pin in names}) & MASK


# COMPARISON
def endpoints(model, signals):
    result = {}
    for name in model.registers:
        master = model.registers[name][0]
        if model.liberty[master]["kind"] != "ff":
            continue
        root, state = model.next_state(signals, name)
        result[f"register:{name}"] = (root, state, model.clear(signals, name))
    for name, (master, pins) in model.netlist.cells.items():
        if master in model.liberty:
            continue
        for pin, net in pins.items():
            if model.netlist.direction(master, pin) == "input":
                result[f"macro:{name}/{pin}"] = (None, model.value(signals, net), 0)
    for net, loads in model.loads.items():
        for kind, port in loads:
            if kind == "port":
                result[f"port:{port}"] = (None, model.value(signals, net), 0)
    return result


# CONES
def logic_inputs(model, name):
    master, pins = model.netlist.cells[name]
    return [(pin, net) for pin, net in pins.items() if model.liberty[master]["pins"].get(pin) == "input"]


def logic_outputs(model, name):
    master, pins = model.netlist.cells[name]
    return [net for pin, net in pins.items() if model.liberty[master]["pins"].get(pin) == "output"]


def endpoint_pins(model, register):
    master, pins = model.netlist.cells[register]
    found = [(register, pin) for pin in model.liberty[master]["compiled_next"][1]]
    for gate in model.clock_path(register)[1]:
        found.extend((gate, pin) for pin in model.liberty[model.netlist.cells[gate][0]].get("enables", []))
    return found


def fanin(model, pins, limit=4000):
    nets = set()
    work = [model.netlist.cells[cell][1].get(pin) for cell, pin in pins]
    while work and len(nets) < limit:
        net = work.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        source = model.driver.get(net)
        if source and source[0] == "assign":
            work.append(source[1])
        elif source and source[0] in model.netlist.cells and model.netlist.cells[source[0]][0] in model.liberty \
                and model.liberty[model.netlist.cells[source[0]][0]]["kind"] == "comb":
            work.extend(net for _, net in logic_inputs(model, source[0]))
    return nets


class Fanout:
    """Logic and registers that a load pin reaches, in evaluation order."""

    def __init__(self, model):
        self.model = model
        self.position = {name: index for index, name in enumerate(model.order)}
        self.behind = {}
        for register in model.registers:
            if model.liberty[model.registers[register][0]]["kind"] != "ff":
                continue
            for gate in model.clock_path(register)[1]:
                self.behind.setdefault(gate, set()).add(register)

    def of(self, pins):
        cells, registers = set(), set()
        work = list(pins)
        while work:
            cell, pin = work.pop()
            if cell in ("port", "assign"):
                continue
            if cell in self.model.registers:
                registers.add(cell)
                continue
            if cell in self.model.gates:
                registers |= self.behind.get(cell, set())
                continue
            if cell in cells or cell not in self.position:
                continue
            cells.add(cell)
            for net in logic_outputs(self.model, cell):
                work.extend(self.model.loads.get(net, []))
        return sorted(cells, key=self.position.get), registers


def next_states(model, signals, registers, forced):
    return {name: model.next_state(signals, name, forced)[1] for name in registers}


# RECTIFICATION POINTS
# A point is a net of the released netlist and those of its load pins that
# reach a register whose next state differs. Forced to 0 and to 1 there, the
# patterns where either value gives the edited next state at every register
# that the pins reach tell the function that the point must carry.
def rectify(model, signals, forced, wanted, differing, fanout, candidates):
    found = []
    for net in candidates:
        loads = [(cell, pin) for cell, pin in model.loads.get(net, []) if cell not in ("port", "assign")]
        chosen = []
        for load in loads:
            if (load[0], load[1]) in forced:
                continue
            if fanout.of([load])[1] & differing:
                chosen.append(load)
        if not chosen:
            continue
        cells, registers = fanout.of(chosen)
        allowed = {}
        for value in (0, MASK):
            trial = dict(signals)
            pins = dict(forced)
            pins.update({load: value for load in chosen})
            model.evaluate(trial, cells, pins)
            states = next_states(model, trial, registers, pins)
            agree = MASK
            for register, state in states.items():
                if register in wanted:
                    agree &= ~(state ^ wanted[register])
            allowed[value] = agree & MASK
        if (allowed[0] | allowed[MASK]) != MASK:
            continue
        on = allowed[MASK] & ~allowed[0] & MASK
        off = allowed[0] & ~allowed[MASK] & MASK
        found.append({"net": net, "loads": chosen, "covers": registers & differing, "on": on, "off": off})
    return found


# REALIZATION
# The function of a point, or a new register's data input, is built from
# spare cells whose inputs are the point's own net, the new
# registers, the tie nets and nets of the released netlist. The search tries
# no cell, then one, then two in series.
def fits(signal, on, off):
    return (signal & on) == on and not (signal & off)


class Builder:
    def __init__(self, liberty, masters):
        self.cells = []
        for master in masters:
            cell = liberty[master]
            if cell["kind"] != "comb" or len(cell["compiled"]) != 1:
                continue
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            output, (function, _) = next(iter(cell["compiled"].items()))
            if len(inputs) == 1 and function({inputs[0]: 1}) & 1:
                continue
            self.cells.append((master, inputs, output, function))
        # Smaller cells are tried first and the mux last, since a group holds
        # one mux and two inverters and NAND gates.
        self.cells.sort(key=lambda cell: (cell[0].startswith("sg13g2_mux"), len(cell[1])))

    def choices(self, leaves, count, special=None):
        names = list(leaves)
        for choice in itertools.product(names, repeat=count):
            used = [name for name in choice if not name.startswith("const")]
            if not used or len(set(used)) != len(used):
                continue
            if special is None or any(name in special for name in used):
                yield choice

    def level_one(self, leaves, special):
        """Every one-cell function of the leaves that takes a special one."""
        made = {}
        for master, inputs, output, function in self.cells:
            for choice in self.choices(leaves, len(inputs), special):
                signal = function({pin: leaves[name] for pin, name in zip(inputs, choice)}) & MASK
                if signal not in made:
                    made[signal] = ("cell", master, {pin: ("leaf", name) for pin, name in zip(inputs, choice)})
        return made

    def open_slot(self, leaves, on, off, special=None):
        """Each cell with one input left open, and what that input must carry."""
        for master, inputs, output, function in self.cells:
            for slot in range(len(inputs)):
                fixed = [pin for index, pin in enumerate(inputs) if index != slot]
                for choice in self.choices(leaves, len(fixed), special) if fixed else [()]:
                    values = {pin: leaves[name] for pin, name in zip(fixed, choice)}
                    values[inputs[slot]] = 0
                    low = function(values) & MASK
                    values[inputs[slot]] = MASK
                    high = function(values) & MASK
                    need_one = ((on & ~low) | (off & low)) & MASK
                    need_zero = ((on & ~high) | (off & high)) & MASK
                    if need_one & need_zero or not (need_one | need_zero):
                        continue
                    pins = {pin: ("leaf", name) for pin, name in zip(fixed, choice)}
                    yield master, inputs[slot], pins, need_one, need_zero

    # Every cell of a patch takes the point's own net or a new register, or
    # the output of a cell that does, since the patch differs from the
    # released logic only through them.
    def realize(self, special, near, on, off, free):
        leaves = dict(near, **special)
        chosen = {name for name in special if not name.startswith("const")}
        for pool in (leaves, free):
            for name, signal in pool.items():
                if fits(signal, on, off) and not name.startswith("const"):
                    return 0, ("leaf", name)
        one = self.level_one(leaves, chosen)
        for signal, plan in one.items():
            if fits(signal, on, off):
                return 1, plan
        for master, pin, pins, need_one, need_zero in self.open_slot(leaves, on, off, chosen):
            for name, signal in free.items():
                if fits(signal, need_one, need_zero):
                    return 1, ("cell", master, dict(pins, **{pin: ("leaf", name)}))
        outer = list(self.open_slot(special, on, off))
        for master, pin, pins, need_one, need_zero in outer:
            for signal, plan in one.items():
                if fits(signal, need_one, need_zero):
                    return 2, ("cell", master, dict(pins, **{pin: plan}))
        for master, pin, pins, need_one, need_zero in outer:
            for inner_master, inner_pin, inner_pins, inner_one, inner_zero in self.open_slot(leaves, need_one, need_zero, chosen):
                for name, signal in free.items():
                    if fits(signal, inner_one, inner_zero):
                        inner = ("cell", inner_master, dict(inner_pins, **{inner_pin: ("leaf", name)}))
                        return 2, ("cell", master, dict(pins, **{pin: inner}))
        return None

    def realize_wide(self, special, near, on, off):
        """Two cells where the inner one takes two nets and no special one."""
        leaves = dict(near, **special)
        chosen = {name for name in special if not name.startswith("const")}
        inner = {}
        for master, inputs, output, function in self.cells:
            if len(inputs) != 2:
                continue
            for choice in self.choices(near, 2):
                signal = function({pin: near[name] for pin, name in zip(inputs, choice)}) & MASK
                if signal not in inner:
                    inner[signal] = ("cell", master, {pin: ("leaf", name) for pin, name in zip(inputs, choice)})
        for master, pin, pins, need_one, need_zero in self.open_slot(leaves, on, off, chosen):
            for signal, plan in inner.items():
                if fits(signal, need_one, need_zero):
                    return 2, ("cell", master, dict(pins, **{pin: plan}))
        return None


# A leaf serves a point only where a copy of it that lies ahead of the
# point's load pins passes within reach of them, so that no new wire runs
# far across the partition.
def within_reach(model, fanout, by_signal, places, reach, loads, pools):
    behind = set()
    for cell in fanout.of(loads)[0]:
        behind.update(logic_outputs(model, cell))
    here = [places[cell] for cell, _ in loads if cell in places]
    if not here:
        return pools
    middle = (sum(x for x, _ in here) / len(here), sum(y for _, y in here) / len(here))

    def near(signal):
        for net in by_signal.get(signal, []):
            if net in behind:
                continue
            cells = [model.driver.get(net, ("",))[0]] + [cell for cell, _ in model.loads.get(net, [])]
            if any(cell in places and distance(places[cell], middle) <= reach for cell in cells):
                return True
        return False

    return [{name: signal for name, signal in pool.items() if near(signal)} for pool in pools]


def plan_signal(builder, plan, leaves):
    if plan[0] == "leaf":
        return leaves[plan[1]]
    master, pins = plan[1], plan[2]
    for name, inputs, output, function in builder.cells:
        if name == master:
            return function({pin: plan_signal(builder, inner, leaves) for pin, inner in pins.items()}) & MASK
    raise InputError(f"no spare master {master}")


def enable_plans(builder, leaves, change):
    """Signals high wherever a register must change: nearby nets, one spare cell of one or two of them, or its inverse."""
    found = {}
    for name, signal in sorted(leaves.items()):
        found.setdefault(signal, (0, ("leaf", name)))
    one = {}
    for master, inputs, output, function in builder.cells:
        if len(inputs) > 2:
            continue
        for choice in builder.choices(leaves, len(inputs)):
            signal = function({pin: leaves[name] for pin, name in zip(inputs, choice)}) & MASK
            one.setdefault(signal, ("cell", master, {pin: ("leaf", name) for pin, name in zip(inputs, choice)}))
    for signal, plan in one.items():
        found.setdefault(signal, (1, plan))
    for master, inputs, output, function in builder.cells:
        if len(inputs) == 1:
            for signal, plan in one.items():
                found.setdefault(~signal & MASK, (2, ("cell", master, {inputs[0]: plan})))
            break
    return sorted(((cost, signal, plan) for signal, (cost, plan) in found.items()
                   if signal not in (0, MASK) and not change & ~signal), key=lambda item: item[0])


# THE PATCH
# Registers keep their names in every netlist of the flow, so the released
# and the edited netlists are compared register by register. A register of
# the edited netlist that the released one lacks becomes a spare register of
# a group on the free clock of its domain, behind that group's gate0, which
# takes the register's enable.
def find_patch(released, edited, builder, report, unchecked=(), places=None, reach=None):
    released_signals = released.simulate()
    edited_signals = edited.simulate()
    released_ends = endpoints(released, released_signals)
    edited_ends = endpoints(edited, edited_signals)

    for key in sorted(set(released_ends) - set(edited_ends)):
        if not key.startswith("register:spare_"):
            raise InputError(f"{key} of the released netlist is not in the edited one, which a spare cannot mend")
    for key in sorted(set(edited_ends) - set(released_ends)):
        if not key.startswith("register:"):
            raise InputError(f"{key} of the edited netlist is not in the released one")
    new = sorted(key.split(":", 1)[1] for key in set(edited_ends) - set(released_ends))
    common = sorted(key for key in set(released_ends) & set(edited_ends)
                    if not any(fnmatch.fnmatchcase(key.split(":", 1)[1], pattern) for pattern in unchecked))
    for key in common:
        before, after = released_ends[key], edited_ends[key]
        if not key.startswith("register:") and before[1] != after[1]:
            raise InputError(f"{key} differs, and only register inputs are mended")
        if before[0] != after[0] or before[2] != after[2]:
            raise InputError(f"{key} has another clock or reset in the edited netlist")
    wanted = {key.split(":", 1)[1]: edited_ends[key][1] for key in common if key.startswith("register:")}
    differing = {name for name in wanted if released_ends[f"register:{name}"][1] != wanted[name]}
    report.append(f"registers compared {len(wanted)}, differing {len(differing)}, new {len(new)}")
    for name in sorted(differing):
        report.append(f"  differs: {name}")
    for name in new:
        report.append(f"  new: {name}")

    # Nets of both netlists with equal patterns are taken as the same signal.
    by_signal = {}
    for net, signal in released_signals.items():
        if net in released.driver and net not in released.constants:
            by_signal.setdefault(signal, []).append(net)

    def matched(net):
        nets = by_signal.get(edited.value(edited_signals, net))
        return nets[0] if nets else None

    leaves = {"const0": 0, "const1": MASK}
    for name in new:
        leaves[f"new:{name}"] = variable(f"register:{name}")

    # Nets next to each new register in the edited netlist.
    near = set()
    for name in new:
        master, pins = edited.netlist.cells[name]
        outputs = [net for pin, net in pins.items() if edited.netlist.direction(master, pin) == "output"]
        for net in outputs:
            for cell, pin in edited.loads.get(net, []):
                if cell in edited.logic_set:
                    near.update(other for _, other in logic_inputs(edited, cell) if other not in outputs)
        for cell, pin in endpoint_pins(edited, name):
            net = edited.netlist.cells[cell][1].get(pin)
            near.add(net)
            source = edited.driver.get(net)
            if source and source[0] in edited.logic_set:
                near.update(other for _, other in logic_inputs(edited, source[0]))
    # A net of either polarity serves, since the cells can invert.
    near_leaves = {}
    for net in sorted(near):
        signal = edited.value(edited_signals, net) if net else 0
        if signal in (0, MASK):
            continue
        for pattern in (signal, ~signal & MASK):
            if pattern in by_signal:
                near_leaves[f"net:{by_signal[pattern][0]}"] = pattern
    report.append(f"nets beside the new registers found in the released netlist: {len(near_leaves)}")

    edited_values = set(edited_signals.values())
    fanout = Fanout(released)
    forced = {}
    points = []
    signals = released_signals
    rounds = 0
    while differing:
        rounds += 1
        if rounds > 8:
            raise InputError(f"no patch after 8 points, {len(differing)} registers still differ")
        pins = [pin for name in sorted(differing) for pin in endpoint_pins(released, name)]
        candidates = sorted(net for net in fanin(released, pins) if net in signals)
        free = {f"net:{net}": signals[net] for net in candidates if net in signals and signals[net] not in (0, MASK)}
        free.update(near_leaves)
        found = rectify(released, signals, forced, wanted, differing, fanout, candidates)
        if not found:
            raise InputError(f"no single net mends any of {len(differing)} differing registers")
        found.sort(key=lambda point: (-len(point["covers"]), len(point["loads"])))
        best = None
        for point in found[:20]:
            point_leaves = dict(leaves)
            point_leaves[f"net:{point['net']}"] = signals[point["net"]]
            point_near, point_free = near_leaves, free
            if places is not None:
                point_near, point_free = within_reach(released, fanout, by_signal, places, reach, point["loads"],
                                                      [near_leaves, free])
            made = builder.realize(point_leaves, point_near, point["on"], point["off"], point_free)
            if made is None:
                continue
            # A patch that gives a signal of the edited netlist keeps its
            # structure, such as a clock gate's enable, where one that merely
            # mends the next state might hold a gate open.
            signal = plan_signal(builder, made[1], {**near_leaves, **free, **point_leaves})
            key = (-len(point["covers"]), made[0], signal not in edited_values, len(point["loads"]))
            if best is None or key < best[0]:
                best = (key, point, made, point_leaves)
        if best is None:
            raise InputError("no point of the differing registers can be built from spare cells")
        _, point, (cost, plan), point_leaves = best
        signal = plan_signal(builder, plan, {**near_leaves, **free, **point_leaves})
        for load in point["loads"]:
            forced[load] = signal
        points.append({"net": point["net"], "loads": point["loads"], "plan": plan, "covers": sorted(point["covers"])})
        signals = dict(released_signals)
        released.evaluate(signals, released.order, forced)
        differing = {name for name in wanted if released.next_state(signals, name, forced)[1] != wanted[name]}

    # A new register takes its enable on the GATE pin of its spare gate0, so
    # its data input only has to agree where the enable is high. The enable is
    # that of its clock gates in the edited netlist, or else a nearby net, or
    # one or two spare cells of nearby nets, high wherever the register must
    # change. A data input without the
    # register's own output is preferred, and the last resort ties the gate
    # open with the whole next state at D.
    registers = []
    for name in new:
        master, pins = edited.netlist.cells[name]
        own_leaf = f"new:{name}"
        own = {own_leaf: leaves[own_leaf], "const0": 0, "const1": MASK}
        state = edited.next_state(edited_signals, name)[1]
        gated = MASK
        for gate in edited.clock_path(name)[1]:
            gated &= edited.gate_enable(edited_signals, gate)
        change = (state ^ leaves[own_leaf]) & MASK
        candidates = enable_plans(builder, near_leaves, change)
        enables = [item for item in candidates if item[1] == gated] + [item for item in candidates if item[1] != gated]
        made = None
        for with_own in (False, True):
            for cost, enable, enable_plan in enables + [(0, MASK, None)]:
                pool = own if with_own else {"const0": 0, "const1": MASK}
                made = builder.realize(pool, near_leaves, state & enable, ~state & enable & MASK, {})
                if made is None and with_own:
                    made = builder.realize_wide(own, near_leaves, state & enable, ~state & enable & MASK)
                if made is not None:
                    break
            if made is not None:
                break
        if made is None:
            raise InputError(f"the data input of {name} cannot be built from spare cells")
        clear = None
        cell = edited.liberty[master]
        if "compiled_clear" in cell:
            for pin in cell["compiled_clear"][1]:
                clear = (pin, matched(pins[pin]))
        registers.append({"name": name, "plan": made[1], "enable": enable_plan,
                          "root": edited_ends[f"register:{name}"][0], "clear": clear})
    return points, registers


# PLACES
def read_places(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    if not places:
        raise InputError(f"{path} places no component")
    return places


def spare_usage(netlist, listed):
    ports = {net: port for port in netlist.directions for net in netlist.bits(port)}
    design = spare_use.Design(netlist.cells, ports, lambda master, pin: netlist.direction(master, pin) == "output")
    try:
        return spare_use.Usage(design, listed)
    except spare_use.InputError as error:
        raise InputError(f"{netlist.path}: {error}") from None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# CHANGE LIST
# Spare cells are taken from the groups nearest to the pins that each one
# joins, and a leaf that several nets carry (a buffered copy, say) comes from
# the copy nearest to its spare cell that has a load to spare. Which spares
# are free is read from flow/spare_use.py. A register is taken only where it
# sits behind its group's free gate0, which the fix takes with it.
class Assignment:
    def __init__(self, model, places, spares, fanout_limit):
        self.model = model
        self.places = places
        self.fanout_limit = fanout_limit
        self.free = {}
        self.group_of = {}
        self.usage = spare_usage(model.netlist, [cell["name"] for group in spares["groups"] for cell in group["cells"]])
        if self.usage.faults:
            raise InputError(f"the released netlist has {len(self.usage.faults)} spare faults: "
                             + "; ".join(self.usage.faults[:3]) + (" ..." if len(self.usage.faults) > 3 else ""))
        for group in spares["groups"]:
            for cell in group["cells"]:
                self.group_of[cell["name"]] = group
        for name in self.usage.cells(used=False):
            kind = self.usage.kind[name]
            if kind == "logic" or (kind == "register" and self.usage.first_gate(name) == ("gate", self.gate_of(name))):
                self.free.setdefault(self.model.netlist.cells[name][0], []).append(name)
        self.lines = ["metal-only"]
        self.used = []
        self.opened = []
        self.nets = 0
        self.loads_added = {}

    def gate_of(self, name):
        return f"{self.usage.group_of(name)}_gate0"

    # A spare register comes with its group's gate0, whose GATE takes the
    # register's enable. The group's other register then counts as used. A
    # region gate above it that is shut is opened from its own group's
    # tie-high net.
    def take_register(self, master, near, clock):
        spare = self.take(master, near, clock)
        gate = self.gate_of(spare)
        for name in list(self.free.get(master, [])):
            if self.gate_of(name) == gate:
                self.free[master].remove(name)
        self.used.append(gate)
        kind, source = self.usage.clock_source(self.model.netlist.cells[gate][1].get("CLK"))
        while kind == "gate" and source in self.usage.kind:
            if not self.usage.used(source) and source not in self.opened:
                self.lines.append(f"connect {source} GATE {self.tie_net(self.usage.group_of(source), 'hi')}")
                self.opened.append(source)
                self.used.append(source)
            kind, source = self.usage.clock_source(self.model.netlist.cells[source][1].get("CLK"))
        return spare, gate

    def tie_net(self, group, value):
        def load_count(net):
            return len(self.model.loads.get(net, [])) + self.loads_added.get(net, 0)
        nets = sorted(net for net in self.usage.groups[group][value] if load_count(net) < self.fanout_limit)
        if not nets:
            raise InputError(f"every tie-{'high' if value == 'hi' else 'low'} net of {group} has "
                             f"{self.fanout_limit} loads")
        best = min(nets, key=load_count)
        self.loads_added[best] = self.loads_added.get(best, 0) + 1
        return best

    def net_place(self, net):
        points = []
        source = self.model.driver.get(net)
        if source and source[0] in self.places:
            points.append(self.places[source[0]])
        for cell, _ in self.model.loads.get(net, []):
            if cell in self.places:
                points.append(self.places[cell])
        return points

    def take(self, master, near, clock=None):
        options = [name for name in self.free.get(master, []) if clock is None or self.group_of[name]["clock"] == clock]
        if not options:
            raise InputError(f"no free spare {master}" + (f" on {clock}" if clock else "")
                             + (" behind a free gate0" if self.model.liberty[master]["kind"] == "ff" else ""))
        best = min(options, key=lambda name: distance(self.places[name], near))
        self.free[master].remove(best)
        self.used.append(best)
        return best

    def new_net(self):
        self.nets += 1
        name = f"eco_spare_{self.nets}"
        self.lines.append(f"net {name}")
        return name

    def leaf_net(self, choices, where):
        def load_count(net):
            return len(self.model.loads.get(net, [])) + self.loads_added.get(net, 0)
        usable = [net for net in choices if load_count(net) < self.fanout_limit] or choices
        best = min(usable, key=lambda net: min((distance(point, where) for point in self.net_place(net)), default=1e9))
        self.loads_added[best] = self.loads_added.get(best, 0) + 1
        return best

    def build(self, plan, leaf_nets, near):
        """Places the cells of a plan and returns the net that carries it."""
        if plan[0] == "leaf":
            if plan[1].startswith("const"):
                raise InputError("a patch that is a constant is left to the tie cells of a group")
            return self.resolve(plan[1], leaf_nets, near)
        master, pins = plan[1], plan[2]
        name = self.take(master, near)
        where = self.places[name]
        inputs = {}
        for pin, part in pins.items():
            if part[0] == "leaf" and part[1] in ("const0", "const1"):
                # A pin already on a tie net of its value stays there, and any
                # other takes the group's tie net with the fewest loads.
                value = "lo" if part[1] == "const0" else "hi"
                current = self.model.netlist.cells[name][1].get(pin)
                own = self.usage.group_of(name)
                inputs[pin] = current if current in self.usage.groups[own][value] else self.tie_net(own, value)
            elif part[0] == "leaf":
                inputs[pin] = self.resolve(part[1], leaf_nets, where)
            else:
                inputs[pin] = self.build(part, leaf_nets, where)
        output = self.new_net()
        output_pin = next(pin for pin, direction in self.model.liberty[master]["pins"].items() if direction == "output")
        for pin in sorted(inputs):
            self.lines.append(f"connect {name} {pin} {inputs[pin]}")
        self.lines.append(f"connect {name} {output_pin} {output}")
        return output

    def drive_far(self, net, spare, reach):
        """Moves the loads of a new register that lie far from it behind its group's strong buffer."""
        where = self.places[spare]
        far = []
        for index, line in enumerate(self.lines):
            fields = line.split()
            if fields[0] == "connect" and fields[3] == net and fields[1] != spare \
                    and distance(self.places[fields[1]], where) > reach:
                far.append(index)
        if not far:
            return
        buffer_master = max((master for master in self.free if self.model.liberty[master]["kind"] == "comb"
                             and len([p for p, d in self.model.liberty[master]["pins"].items() if d == "input"]) == 1
                             and self.model.liberty[master]["compiled"]
                             and next(iter(self.model.liberty[master]["compiled"].values()))[0]({"A": 1}) & 1),
                            key=lambda master: (self.free[master] != [], master), default=None)
        if buffer_master is None or not self.free[buffer_master]:
            raise InputError(f"no free spare buffer to drive the far loads of {net}")
        buffer = self.take(buffer_master, where)
        output = self.new_net()
        for index in far:
            fields = self.lines[index].split()
            self.lines[index] = f"connect {fields[1]} {fields[2]} {output}"
        self.lines.append(f"connect {buffer} A {net}")
        self.lines.append(f"connect {buffer} X {output}")

    def resolve(self, leaf, leaf_nets, where):
        if leaf in leaf_nets and isinstance(leaf_nets[leaf], str):
            return leaf_nets[leaf]
        return self.leaf_net(leaf_nets[leaf], where)


def apply_changes(netlist, lines):
    cells = dict(netlist.cells)
    for line in lines:
        fields = line.split()
        if fields[0] == "connect":
            name, pin, net = fields[1:]
            master, pins = cells[name]
            cells[name] = (master, dict(pins, **{pin: net}))
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(netlist.__dict__)
    patched.cells = cells
    return patched


def centre(points):
    if not points:
        raise InputError("a patch with no placed pin")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Change list of a metal-only fix with spare cells, "
                                     "from the released and the edited netlist")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--edited", required=True, help="synthesized netlist of the edited RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the released layout")
    parser.add_argument("--spares", required=True, help="spares.json of the released layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--hold", action="append", default=[], help="input held as PORT=VALUE")
    parser.add_argument("--unchecked", action="append", default=[], help="outputs left out, such as scan_out*")
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--reach", type=float, default=50.0, help="distance (um) beyond which a new register's load is buffered")
    parser.add_argument("--leaf-reach", type=float, default=200.0, help="distance (um) within which a patch takes existing nets")
    parser.add_argument("--out", required=True, help="change list")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    try:
        liberty = read_liberty(args.liberty)
        macros = read_lef_directions(args.lef)
        held = {}
        for item in args.hold:
            port, value = item.split("=")
            held[port] = int(value)
        released = Model(Netlist(args.released, liberty, macros), held)
        edited = Model(Netlist(args.edited, liberty, macros), held)
        spares = json.loads(read_text(args.spares))
        builder = Builder(liberty, [master for master in spares["mix"] if liberty[master]["kind"] == "comb"])
        places = read_places(args.def_file)
        points, registers = find_patch(released, edited, builder, report, args.unchecked, places, args.leaf_reach)

        signals = released.simulate()
        by_signal = {}
        for net, signal in signals.items():
            if net in released.driver and not net.startswith("spare_"):
                by_signal.setdefault(signal, []).append(net)
        # A copy of a leaf behind a moved load pin would close a loop.
        behind = set()
        reach = Fanout(released)
        for point in points:
            for cell in reach.of(point["loads"])[0]:
                behind.update(logic_outputs(released, cell))
        leaf_nets = {}

        def collect(plan):
            if plan[0] == "leaf":
                if plan[1].startswith("net:"):
                    leaf_nets[plan[1]] = [net for net in by_signal[signals[plan[1][4:]]] if net not in behind]
                return
            for part in plan[2].values():
                collect(part)

        for item in points + registers:
            collect(item["plan"])
            if item.get("enable"):
                collect(item["enable"])

        assignment = Assignment(released, places, spares, args.fanout_limit)
        anchor = centre([place for item in points for cell, _ in item["loads"] for place in [places[cell]]]
                        + [place for nets in leaf_nets.values() for place in assignment.net_place(nets[0])])
        register_master = next(master for master in spares["mix"] if liberty[master]["kind"] == "ff")
        aliases = {}
        for register in registers:
            spare, gate = assignment.take_register(register_master, anchor, register["root"])
            master, pins = released.netlist.cells[spare]
            output = pins[next(pin for pin, d in liberty[master]["pins"].items() if d == "output")]
            leaf_nets[f"new:{register['name']}"] = output
            register["spare"] = spare
            register["gate"] = gate
            aliases[spare] = register["name"]
        for register in registers:
            data = assignment.build(register["plan"], leaf_nets, places[register["spare"]])
            assignment.lines.append(f"connect {register['spare']} D {data}")
            if register["enable"] is None:
                enable = assignment.tie_net(assignment.usage.group_of(register["gate"]), "hi")
            else:
                enable = assignment.build(register["enable"], leaf_nets, places[register["gate"]])
            assignment.lines.append(f"connect {register['gate']} GATE {enable}")
            if register["clear"] and register["clear"][1]:
                pin, net = register["clear"]
                choice = assignment.leaf_net(by_signal[signals[net]], places[register["spare"]])
                assignment.lines.append(f"connect {register['spare']} {pin} {choice}")
        for point in points:
            where = centre([places[cell] for cell, _ in point["loads"]])
            output = assignment.build(point["plan"], leaf_nets, where)
            for cell, pin in point["loads"]:
                assignment.lines.append(f"connect {cell} {pin} {output}")

        # A spare register drives its own group's cells, and its group's
        # buffer takes every load further away, since the smallest register
        # would give a slow edge on a long wire.
        for register in registers:
            assignment.drive_far(leaf_nets[f"new:{register['name']}"], register["spare"], args.reach)

        # SELF-CHECK
        # The patched netlist must give the edited netlist's next state at
        # every register, the spare registers under the new names.
        patched = Model(apply_changes(released.netlist, assignment.lines), held, aliases)
        patched_ends = endpoints(patched, patched.simulate())
        edited_ends = endpoints(edited, edited.simulate())
        misses = []
        for key, (root, state, clear) in edited_ends.items():
            name = key.split(":", 1)[1]
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unchecked):
                continue
            spare = next((spare for spare, alias in aliases.items() if alias == name), None)
            other = patched_ends.get(f"register:{spare}" if spare else key)
            if other is None or other[1] != state or other[0] != root or other[2] != clear:
                misses.append(name)
        report.append(f"patched netlist against the edited one: {len(edited_ends)} endpoints, {len(misses)} differ")
        for name in misses[:20]:
            report.append(f"  still differs: {name}")
    except InputError as error:
        print(f"eco spares: {error}", file=sys.stderr)
        Path(args.report).write_text("\n".join(report + [f"error: {error}"]) + "\n")
        return 1

    report.append(f"points {len(points)}, new registers {len(registers)}, spare cells {len(assignment.used)}")
    for point in points:
        report.append(f"  point {point['net']}: {len(point['loads'])} load pins, mends {len(point['covers'])} registers")
    for register in registers:
        report.append(f"  register {register['name']}: {register['spare']} behind {register['gate']}")
    for gate in assignment.opened:
        report.append(f"  region gate {gate} opened")
    for name in assignment.used:
        report.append(f"  spare {name} ({released.netlist.cells[name][0]}) at {places[name][0]:.2f} {places[name][1]:.2f}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(f"eco spares: {line}" for line in report if not line.startswith("  ")))
    if misses:
        return 1
    # New nets are named ahead of every connection.
    lines = assignment.lines
    lines = [line for line in lines if not line.startswith("connect")] + [line for line in lines if line.startswith("connect")]
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
