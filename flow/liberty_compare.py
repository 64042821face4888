#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

# PIN AND CELL ATTRIBUTES
# A change in any of these fails the comparison.
PIN_FUNCTION = ("direction", "function", "three_state", "clock", "state_function", "internal_node",
                "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin",
                "signal_type", "test_output_only", "nextstate_type", "pg_type")
CELL_FUNCTION = ("clock_gating_integrated_cell",)
CELL_REPORTED = ("dont_use", "dont_touch", "cell_footprint", "is_level_shifter", "is_isolation_cell")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")

# GROUPS
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TIMING_TABLES = DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES
POWER_TABLES = ("rise_power", "fall_power", "power")
ARC_KEY = ("related_pin", "timing_type", "timing_sense", "when")
FUNCTION_GROUPS = ("ff", "latch", "statetable", "ff_bank", "latch_bank")
CELL_GROUPS = ("pin", "pg_pin", "leakage_power", "test_cell") + FUNCTION_GROUPS
TEST_CELL_GROUPS = ("pin",) + FUNCTION_GROUPS
PIN_GROUPS = ("timing", "internal_power")
LIBRARY_GROUPS = ("cell", "lu_table_template", "power_lut_template", "operating_conditions", "wire_load",
                  "wire_load_selection", "voltage_map")

NOT_COMPARED = "wire loads, library defaults and units, capacitance ranges"

# Attributes that hold a Boolean expression are compared by truth table, because
# the revisions write inversion differently (RESET_B' against !RESET_B).
BOOLEAN = {"function", "three_state", "state_function", "clear", "preset", "clocked_on", "clocked_on_also",
           "next_state", "data_in", "enable", "enable_also"}
TRUTH_TABLE_LIMIT = 12


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


# PARSER
TOKEN = re.compile(r'''
      (?P<space>(?:[ \t\r\f]|\\\r?\n)+)
    | (?P<newline>\n)
    | (?P<comment>/\*.*?\*/|//[^\n]*)
    | (?P<string>"(?:[^"\\\n]|\\.|\\\r?\n)*")
    | (?P<punct>[:;(){},])
    | (?P<word>[^\s:;(){},"\\/]+(?:/(?![*/])[^\s:;(){},"\\/]*)*)
''', re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("value", value[1:-1], line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
    if position != len(text):
        raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
    return tokens


def parse(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}") from None
    tokens = tokenize(text, path)
    root = Group("file", [], 0)
    index = parse_body(tokens, 0, root, path)
    if index != len(tokens):
        raise LibertyError(f"{path}:{tokens[index][2]}: '}}' without a group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise LibertyError(f"{path}: not exactly one library group")
    return libraries[0]


def parse_body(tokens, index, group, path):
    count = len(tokens)
    while index < count:
        kind, value, line = tokens[index]
        if kind == "}":
            return index
        if kind != "value":
            raise LibertyError(f"{path}:{line}: '{value}' where a name must stand")
        name = value
        index += 1
        if index == count:
            raise LibertyError(f"{path}:{line}: file ends after '{name}'")
        kind = tokens[index][0]

        if kind == ":":
            index += 1
            words = []
            while index < count and tokens[index][0] == "value":
                words.append(tokens[index][1])
                index += 1
            if index == count or tokens[index][0] != ";" or not words:
                raise LibertyError(f"{path}:{line}: attribute '{name}' is not closed by ';'")
            if name in group.attributes:
                raise LibertyError(f"{path}:{line}: attribute '{name}' given twice in {group.kind} {group.name()}")
            group.attributes[name] = " ".join(words)
            index += 1
            continue

        if kind != "(":
            raise LibertyError(f"{path}:{line}: '{name}' is followed by neither ':' nor '('")
        index += 1
        args = []
        while index < count and tokens[index][0] in ("value", ","):
            if tokens[index][0] == "value":
                args.append(tokens[index][1])
            index += 1
        if index == count or tokens[index][0] != ")":
            raise LibertyError(f"{path}:{line}: arguments of '{name}' are not closed")
        index += 1
        if index < count and tokens[index][0] == ";":
            group.complex.setdefault(name, []).append(args)
            index += 1
        elif index < count and tokens[index][0] == "{":
            child = Group(name, args, line)
            index = parse_body(tokens, index + 1, child, path)
            if index == count:
                raise LibertyError(f"{path}:{line}: group {name} ({', '.join(args)}) is not closed")
            group.groups.append(child)
            index += 1
        else:
            raise LibertyError(f"{path}:{line}: '{name} (...)' is followed by neither ';' nor '{{'")
    return index


# BOOLEAN EXPRESSIONS
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|([!'^*&+|()]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read expression '{text}'")
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("const", constant) if constant else ("op", operator))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, index = expression_or(tokens, 0, text)
    if index != len(tokens):
        raise LibertyError(f"cannot read expression '{text}'")
    return tree


def expression_or(tokens, index, text):
    tree, index = expression_and(tokens, index, text)
    while index < len(tokens) and tokens[index] in (("op", "+"), ("op", "|")):
        right, index = expression_and(tokens, index + 1, text)
        tree = ("or", tree, right)
    return tree, index


def expression_and(tokens, index, text):
    tree, index = expression_xor(tokens, index, text)
    while index < len(tokens):
        if tokens[index] in (("op", "*"), ("op", "&")):
            index += 1
        elif not (tokens[index][0] in ("name", "const") or tokens[index] in (("op", "!"), ("op", "("))):
            break
        right, index = expression_xor(tokens, index, text)
        tree = ("and", tree, right)
    return tree, index


def expression_xor(tokens, index, text):
    tree, index = expression_not(tokens, index, text)
    while index < len(tokens) and tokens[index] == ("op", "^"):
        right, index = expression_not(tokens, index + 1, text)
        tree = ("xor", tree, right)
    return tree, index


def expression_not(tokens, index, text):
    if index == len(tokens):
        raise LibertyError(f"expression '{text}' ends early")
    kind, value = tokens[index]
    if (kind, value) == ("op", "!"):
        tree, index = expression_not(tokens, index + 1, text)
        tree = ("not", tree)
    elif (kind, value) == ("op", "("):
        tree, index = expression_or(tokens, index + 1, text)
        if index == len(tokens) or tokens[index] != ("op", ")"):
            raise LibertyError(f"expression '{text}' has an open bracket")
        index += 1
    elif kind in ("name", "const"):
        tree = (kind, value)
        index += 1
    else:
        raise LibertyError(f"cannot read expression '{text}'")
    while index < len(tokens) and tokens[index] == ("op", "'"):
        tree = ("not", tree)
        index += 1
    return tree, index


def variables(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1] == "1"
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def same_expression(before, after):
    """True when both expressions give the same value for every input."""
    if before == after:
        return True
    if before is None or after is None:
        return False
    old_tree, new_tree = parse_expression(before), parse_expression(after)
    names = sorted(variables(old_tree) | variables(new_tree))
    if len(names) > TRUTH_TABLE_LIMIT:
        raise LibertyError(f"expressions '{before}' and '{after}' have too many inputs for a truth table")
    for row in range(2 ** len(names)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(names)}
        if evaluate(old_tree, values) != evaluate(new_tree, values):
            return False
    return True


def compare_attribute(key, before, after, where, misses, notes):
    if before == after:
        return
    if key in BOOLEAN:
        try:
            if same_expression(before, after):
                notes.append(f"{where}: {key} '{before}' written as '{after}', the same function")
                return
        except LibertyError as error:
            misses.append(f"{where}: {key}: {error}")
            return
    misses.append(f"{where}: {key} '{before}' became '{after}'")


# MODEL
def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{where}: '{text[:40]}' is not a list of numbers") from None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{where}: '{text}' is not a number") from None


def clean(text):
    return " ".join(text.replace("\\", " ").split())


def read_table(group, templates, where):
    template = templates.get(group.name(), {})
    indices = []
    for axis in ("index_1", "index_2", "index_3"):
        if axis in group.complex:
            indices.append(numbers(",".join(group.complex[axis][0]), f"{where} {axis}"))
        elif axis in template:
            indices.append(template[axis])
    if "values" not in group.complex:
        raise LibertyError(f"{where}: table {group.kind} has no values")
    values = numbers(",".join(group.complex["values"][0]), f"{where} values")
    size = 1
    for index in indices:
        size *= len(index)
    if len(values) != size:
        raise LibertyError(f"{where}: table {group.kind} holds {len(values)} values for {size} index points")
    unknown = set(group.complex) - {"index_1", "index_2", "index_3", "values"}
    if unknown or group.groups:
        raise LibertyError(f"{where}: table {group.kind} holds {', '.join(sorted(unknown)) or 'a group'}")
    return tuple(tuple(index) for index in indices), values


def read_library(path):
    library = parse(path)
    revision = library.attributes.get("revision", "")
    match = re.search(r"Revision:\s*([\w.]+)", revision)
    templates = {}
    cells = {}
    for group in library.groups:
        where = f"{path}:{group.line}"
        if group.kind not in LIBRARY_GROUPS:
            raise LibertyError(f"{where}: cannot read library group {group.kind}")
        if group.kind in ("lu_table_template", "power_lut_template"):
            templates[group.name()] = {axis: numbers(",".join(args[0]), where)
                                       for axis, args in group.complex.items() if axis.startswith("index_")}
        elif group.kind == "cell":
            if group.name() in cells:
                raise LibertyError(f"{where}: cell {group.name()} given twice")
            cells[group.name()] = read_cell(group, templates, path)
    if not cells:
        raise LibertyError(f"{path}: no cell")
    return {"revision": match.group(1) if match else revision or "unknown", "cells": cells}


def read_pins(group, templates, path, cell_name):
    pins = {}
    for child in group.groups:
        if child.kind not in ("pin", "pg_pin"):
            continue
        where = f"{path}:{child.line} {cell_name}/{child.name()}"
        if child.name() in pins:
            raise LibertyError(f"{where}: pin given twice")
        pin = {"kind": child.kind,
               "function": {key: clean(child.attributes[key]) for key in PIN_FUNCTION if key in child.attributes},
               "capacitance": {key: number(child.attributes[key], where)
                               for key in CAPACITANCES if key in child.attributes},
               "arcs": {},
               "power": {}}
        for grandchild in child.groups:
            if grandchild.kind not in PIN_GROUPS:
                raise LibertyError(f"{path}:{grandchild.line}: cannot read group {grandchild.kind} in pin "
                                   f"{cell_name}/{child.name()}")
            where = f"{path}:{grandchild.line} {cell_name}/{child.name()}"
            if grandchild.kind == "timing":
                read_arc(grandchild, templates, pin["arcs"], where)
            else:
                read_power(grandchild, templates, pin["power"], where)
        pins[child.name()] = pin
    return pins


def read_arc(group, templates, arcs, where):
    attributes = group.attributes
    key = (clean(attributes.get("related_pin", "")), attributes.get("timing_type", "combinational"),
           attributes.get("timing_sense", ""), clean(attributes.get("when", "")))
    if not key[0]:
        raise LibertyError(f"{where}: timing group without related_pin")
    copy = 1
    while key + (copy,) in arcs:
        copy += 1
    tables = read_tables(group, templates, TIMING_TABLES, where)
    tables["other"] = {name: clean(value) for name, value in attributes.items() if name not in ARC_KEY}
    arcs[key + (copy,)] = tables


def read_power(group, templates, powers, where):
    key = (clean(group.attributes.get("related_pin", "")), clean(group.attributes.get("when", "")))
    copy = 1
    while key + (copy,) in powers:
        copy += 1
    powers[key + (copy,)] = read_tables(group, templates, POWER_TABLES, where)


def read_tables(group, templates, kinds, where):
    tables = {}
    for child in group.groups:
        if child.kind not in kinds:
            raise LibertyError(f"{where}: cannot read group {child.kind} in a {group.kind} group")
        if child.kind in tables:
            raise LibertyError(f"{where}: table {child.kind} given twice")
        tables[child.kind] = read_table(child, templates, where)
    return tables


def read_functions(group):
    return [(child.kind, tuple(child.args), {key: clean(value) for key, value in child.attributes.items()})
            for child in group.groups if child.kind in FUNCTION_GROUPS]


def read_cell(group, templates, path):
    name = group.name()
    where = f"{path}:{group.line} {name}"
    for child in group.groups:
        if child.kind not in CELL_GROUPS:
            raise LibertyError(f"{path}:{child.line}: cannot read group {child.kind} in cell {name}")
    leakage = {}
    for child in group.groups:
        if child.kind == "leakage_power":
            when = clean(child.attributes.get("when", ""))
            if "value" not in child.attributes or when in leakage:
                raise LibertyError(f"{path}:{child.line}: leakage_power of {name} without a value or given twice")
            leakage[when] = number(child.attributes["value"], where)
    test_cells = []
    for child in group.groups:
        if child.kind != "test_cell":
            continue
        for grandchild in child.groups:
            if grandchild.kind not in TEST_CELL_GROUPS:
                raise LibertyError(f"{path}:{grandchild.line}: cannot read group {grandchild.kind} in the "
                                   f"test_cell of {name}")
        test_cells.append({"pins": read_pins(child, templates, path, f"{name}.test_cell"),
                           "functions": read_functions(child)})
    return {"area": number(group.attributes["area"], where) if "area" in group.attributes else None,
            "function": {key: clean(group.attributes[key]) for key in CELL_FUNCTION if key in group.attributes},
            "reported": {key: clean(group.attributes[key]) for key in CELL_REPORTED if key in group.attributes},
            "leakage": number(group.attributes["cell_leakage_power"], where)
            if "cell_leakage_power" in group.attributes else None,
            "leakage_states": leakage,
            "functions": read_functions(group),
            "test_cells": test_cells,
            "pins": read_pins(group, templates, path, name)}


# STRUCTURE
def arc_label(key):
    related, timing_type, sense, when, copy = key
    label = f"{related} {timing_type}" + (f" {sense}" if sense else "")
    if when:
        label += f" when {when}"
    return label + (f" #{copy}" if copy > 1 else "")


def compare_pins(old_pins, new_pins, where, misses, notes):
    for name in sorted(set(old_pins) - set(new_pins)):
        misses.append(f"pin {where}/{name}: only in the old revision")
    for name in sorted(set(new_pins) - set(old_pins)):
        misses.append(f"pin {where}/{name}: only in the new revision")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if old["kind"] != new["kind"]:
            misses.append(f"pin {where}/{name}: {old['kind']} became {new['kind']}")
        for key in PIN_FUNCTION:
            compare_attribute(key, old["function"].get(key), new["function"].get(key), f"pin {where}/{name}",
                              misses, notes)
        for key in sorted(set(old["arcs"]) - set(new["arcs"])):
            misses.append(f"arc {where}/{name}: {arc_label(key)} only in the old revision")
        for key in sorted(set(new["arcs"]) - set(old["arcs"])):
            misses.append(f"arc {where}/{name}: {arc_label(key)} only in the new revision")
        for key in sorted(set(old["arcs"]) & set(new["arcs"])):
            tables_old, tables_new = set(old["arcs"][key]) - {"other"}, set(new["arcs"][key]) - {"other"}
            if tables_old != tables_new:
                misses.append(f"arc {where}/{name}: {arc_label(key)} tables {sorted(tables_old)} became "
                              f"{sorted(tables_new)}")


def compare_functions(old_functions, new_functions, where, misses, notes):
    old_groups = [(kind, args) for kind, args, _ in old_functions]
    new_groups = [(kind, args) for kind, args, _ in new_functions]
    if old_groups != new_groups:
        misses.append(f"cell {where}: state groups {old_groups} became {new_groups}")
        return
    for (kind, args, old_content), (_, _, new_content) in zip(old_functions, new_functions):
        for key in sorted(set(old_content) | set(new_content)):
            compare_attribute(key, old_content.get(key), new_content.get(key),
                              f"cell {where} {kind} ({', '.join(args)})", misses, notes)


def compare_structure(old, new):
    misses = []
    notes = []
    old_cells, new_cells = old["cells"], new["cells"]
    for name in sorted(set(old_cells) - set(new_cells)):
        misses.append(f"cell {name}: only in the old revision")
    for name in sorted(set(new_cells) - set(old_cells)):
        misses.append(f"cell {name}: only in the new revision")
    for name in sorted(set(old_cells) & set(new_cells)):
        before, after = old_cells[name], new_cells[name]
        for key in CELL_FUNCTION:
            if before["function"].get(key) != after["function"].get(key):
                misses.append(f"cell {name}: {key} '{before['function'].get(key)}' became "
                              f"'{after['function'].get(key)}'")
        compare_functions(before["functions"], after["functions"], name, misses, notes)
        if len(before["test_cells"]) != len(after["test_cells"]):
            misses.append(f"cell {name}: {len(before['test_cells'])} test_cell groups became "
                          f"{len(after['test_cells'])}")
        for old_test, new_test in zip(before["test_cells"], after["test_cells"]):
            compare_functions(old_test["functions"], new_test["functions"], f"{name}.test_cell", misses, notes)
            compare_pins(old_test["pins"], new_test["pins"], f"{name}.test_cell", misses, notes)
        compare_pins(before["pins"], after["pins"], name, misses, notes)
        if before["area"] != after["area"]:
            notes.append(f"cell {name}: area {before['area']} became {after['area']}")
        for key in CELL_REPORTED:
            if before["reported"].get(key) != after["reported"].get(key):
                notes.append(f"cell {name}: {key} '{before['reported'].get(key)}' became "
                             f"'{after['reported'].get(key)}'")
        if set(before["leakage_states"]) != set(after["leakage_states"]):
            notes.append(f"cell {name}: leakage states differ")
    return misses, notes


# NUMBERS
def common(old, new):
    return sorted(set(old) & set(new))


def paired_tables(old, new):
    for cell in common(old["cells"], new["cells"]):
        old_pins, new_pins = old["cells"][cell]["pins"], new["cells"][cell]["pins"]
        for pin in common(old_pins, new_pins):
            for group in ("arcs", "power"):
                old_groups, new_groups = old_pins[pin][group], new_pins[pin][group]
                for key in common(old_groups, new_groups):
                    yield cell, pin, group, key, old_groups[key], new_groups[key]


def power_label(key):
    related, when, copy = key
    return (f"power {related}" if related else "power") + (f" when {when}" if when else "") + \
        (f" #{copy}" if copy > 1 else "")


def compare_numbers(old, new):
    arcs = []
    counts = {kind: [0, 0] for kind in ("delay", "transition", "constraint", "power")}
    power_ratios = []
    power_largest = 0.0
    index_changes = []
    other = Counter()
    left_out = 0
    for cell, pin, group, key, old_tables, new_tables in paired_tables(old, new):
        label = arc_label(key) if group == "arcs" else power_label(key)
        row = {"cell": cell, "pin": pin, "arc": label, "delay": [], "transition": [], "shift": []}
        for table in common(old_tables, new_tables):
            if table == "other":
                for name in set(old_tables[table]) | set(new_tables[table]):
                    before, after = old_tables[table].get(name), new_tables[table].get(name)
                    if before != after:
                        other[(name, "added" if before is None else "removed" if after is None else "changed")] += 1
                continue
            (old_index, old_values), (new_index, new_values) = old_tables[table], new_tables[table]
            if old_index != new_index:
                index_changes.append(f"{cell}/{pin} {label} {table}")
                continue
            kind = ("delay" if table in DELAY_TABLES else "transition" if table in TRANSITION_TABLES
                    else "constraint" if table in CONSTRAINT_TABLES else "power")
            counts[kind][0] += 1
            counts[kind][1] += old_values != new_values
            if kind == "constraint":
                row["shift"] += [after - before for before, after in zip(old_values, new_values)]
                continue
            ratios = [after / before for before, after in zip(old_values, new_values) if before > 0 and after > 0]
            if kind == "power":
                power_ratios += ratios
                power_largest = max([power_largest] + [abs(after - before)
                                                       for before, after in zip(old_values, new_values)])
                continue
            left_out += len(old_values) - len(ratios)
            row[kind] += ratios
        if group == "arcs":
            arcs.append(row)
    return {"arcs": arcs, "counts": counts, "power_ratios": power_ratios, "power_largest": power_largest,
            "index_changes": index_changes, "other": other, "left_out": left_out}


def capacitance_changes(old, new):
    changes = []
    for cell in common(old["cells"], new["cells"]):
        old_pins, new_pins = old["cells"][cell]["pins"], new["cells"][cell]["pins"]
        for pin in common(old_pins, new_pins):
            for key in CAPACITANCES:
                before = old_pins[pin]["capacitance"].get(key)
                after = new_pins[pin]["capacitance"].get(key)
                if before != after:
                    changes.append((cell, pin, key, before, after))
    return changes


def leakage_changes(old, new):
    changes = []
    states = 0
    for cell in common(old["cells"], new["cells"]):
        before, after = old["cells"][cell], new["cells"][cell]
        if before["leakage"] != after["leakage"]:
            changes.append((cell, before["leakage"], after["leakage"]))
        for when in common(before["leakage_states"], after["leakage_states"]):
            states += before["leakage_states"][when] != after["leakage_states"][when]
    return changes, states


# REPORT
def spread(values):
    if not values:
        return "none"
    return f"min {min(values):.4f}  mean {statistics.fmean(values):.4f}  max {max(values):.4f}"


def ratio_text(values):
    if not values:
        return "     -      -      -"
    return f"{min(values):6.4f} {statistics.fmean(values):6.4f} {max(values):6.4f}"


def shift_text(values):
    if not values:
        return "-"
    return f"{1000 * min(values):+.1f} to {1000 * max(values):+.1f}"


def ratio(before, after):
    return f"{after / before:.4f}" if before and after else "-"


def corner_report(corner, old, new, report):
    misses, notes = compare_structure(old, new)
    numbers = compare_numbers(old, new)
    arcs = numbers["arcs"]
    arc_count = sum(len(pin["arcs"]) for cell in new["cells"].values() for pin in cell["pins"].values())
    pin_count = sum(len(cell["pins"]) for cell in new["cells"].values())

    # STRUCTURE
    report.append(f"CORNER {corner}")
    report.append(f"  revisions        {old['revision']} -> {new['revision']}")
    report.append(f"  cells            {len(old['cells'])} -> {len(new['cells'])}")
    report.append(f"  pins, arcs (new) {pin_count}, {arc_count}")
    report.append(f"  structure        {'same' if not misses else f'{len(misses)} differences'}")
    for miss in misses:
        report.append(f"    MISS {miss}")
    report.append(f"  notation, area and other cell attributes: {len(notes)} differences")
    for note in notes:
        report.append(f"    note {note}")
    report.append("  other timing attributes")
    for (name, change), count in sorted(numbers["other"].items()):
        report.append(f"    note {name} {change} on {count} arcs")

    # NUMBERS
    delay = [value for row in arcs for value in row["delay"]]
    transition = [value for row in arcs for value in row["transition"]]
    shifts = [value for row in arcs for value in row["shift"]]
    report.append("  tables changed")
    for kind, (total, changed) in numbers["counts"].items():
        report.append(f"    {kind:12} {changed:5d} of {total}")
    report.append("  ratios new/old over every table point")
    report.append(f"    delay                {spread(delay)}")
    report.append(f"    transition           {spread(transition)}")
    report.append(f"    internal power       {spread(numbers['power_ratios'])}  "
                  f"largest absolute change {numbers['power_largest']:.6f}")
    for kind in ("delay", "transition"):
        means = [statistics.fmean(row[kind]) for row in arcs if row[kind] and set(row[kind]) != {1.0}]
        report.append(f"    {kind + ', arc means':20} {spread(means)}  over the {len(means)} arcs that changed")
    report.append(f"  constraint shift new-old ps  {shift_text(shifts)}")
    report.append(f"  table points without a ratio (a value not above zero): {numbers['left_out']}")
    report.append(f"  tables with a changed index, not compared: {len(numbers['index_changes'])}")
    for change in numbers["index_changes"]:
        report.append(f"    note index changed: {change}")

    capacitances = capacitance_changes(old, new)
    report.append(f"  pin capacitance changed: {len(capacitances)}")
    for cell, pin, key, before, after in capacitances:
        report.append(f"    {cell}/{pin} {key} {before} -> {after} ({ratio(before, after)})")
    leakages, states = leakage_changes(old, new)
    report.append(f"  cell leakage changed: {len(leakages)} cells, leakage states changed: {states}")
    for cell, before, after in leakages:
        report.append(f"    {cell} {before} -> {after} ({ratio(before, after)})")

    # CELLS
    by_cell = {}
    for row in arcs:
        by_cell.setdefault(row["cell"], []).append(row)

    def deviation(cell):
        values = [value for row in by_cell[cell] for value in row["delay"] + row["transition"]]
        return max((abs(value - 1) for value in values), default=0)

    report.append("  cells, most changed first (ratios min mean max)")
    report.append(f"    {'cell':22} {'arcs':>4}  {'delay':^20}  {'transition':^20}  {'setup/hold ps':>15}  leakage")
    for cell in sorted(by_cell, key=lambda name: (-deviation(name), name)):
        rows = by_cell[cell]
        leakage = ratio(old["cells"][cell]["leakage"], new["cells"][cell]["leakage"])
        report.append(f"    {cell:22} {len(rows):4d}  {ratio_text([v for r in rows for v in r['delay']])}  "
                      f"{ratio_text([v for r in rows for v in r['transition']])}  "
                      f"{shift_text([v for r in rows for v in r['shift']]):>15}  {leakage}")

    # ARCS
    report.append("  arcs (delay and transition ratios min mean max, setup/hold shift ps)")
    for row in arcs:
        report.append(f"    {row['cell']}/{row['pin']} {row['arc']} | {ratio_text(row['delay'])} | "
                      f"{ratio_text(row['transition'])} | {shift_text(row['shift'])}")
    report.append("")
    return misses


def corner_files(folder, pattern):
    prefix, _, suffix = pattern.partition("*")
    return {path.name[len(prefix):len(path.name) - len(suffix)]: path for path in sorted(Path(folder).glob(pattern))}


def main():
    parser = argparse.ArgumentParser(description="Compares two revisions of a cell Liberty corner by corner.")
    parser.add_argument("--old", required=True, help="folder of the older revision")
    parser.add_argument("--new", required=True, help="folder of the newer revision")
    parser.add_argument("--files", required=True, help="file pattern with one '*' for the corner")
    parser.add_argument("--corner", action="append", default=[], help="a corner that both folders must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.files.count("*") != 1:
        parser.error("--files needs exactly one '*'")

    old_files = corner_files(args.old, args.files)
    new_files = corner_files(args.new, args.files)
    corners = common(old_files, new_files)
    failures = []
    report = [f"old  {args.old}", f"new  {args.new}", f"files  {args.files}",
              f"corners in both: {', '.join(corners) or 'none'}"]
    for corner in sorted(set(old_files) ^ set(new_files)):
        report.append(f"corner {corner} only in {'old' if corner in old_files else 'new'}, not compared")
    for corner in args.corner:
        if corner not in corners:
            failures.append(f"corner {corner} is not in both folders")
    if not corners:
        failures.append("no corner in both folders")
    report.append(f"not compared: {NOT_COMPARED}")
    report.append("")

    for corner in corners:
        try:
            old = read_library(old_files[corner])
            new = read_library(new_files[corner])
        except LibertyError as error:
            failures.append(str(error))
            report += [f"CORNER {corner}", f"  MISS {error}", ""]
            continue
        failures += [f"{corner}: {miss}" for miss in corner_report(corner, old, new, report)]

    if failures:
        report.append(f"FAIL, {len(failures)} differences or errors")
    else:
        report.append(f"PASS, same cells, pins, functions and arcs at {len(corners)} "
                      f"corner{'s' if len(corners) > 1 else ''}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report) + "\n")

    for failure in failures[:20]:
        print(f"lib-compare: {failure}")
    if len(failures) > 20:
        print(f"lib-compare: {len(failures) - 20} more in {args.out}")
    print(f"lib-compare: {report[-1]} ({args.out})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
