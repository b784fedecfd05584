#!/usr/bin/env python3
"""Derive the banned cells and the raised wire capacitance of the kit update from the installed ASAP7 kit."""

import argparse
import gzip
import itertools
import multiprocessing
import os
import re
import sys
from decimal import Decimal

# raised wire capacitance by routing layer
CAPACITANCE_FACTORS = {1: Decimal("1.10"), 2: Decimal("1.10"), 3: Decimal("1.10"),
                       4: Decimal("1.06"), 5: Decimal("1.06"), 6: Decimal("1.06"), 7: Decimal("1.06")}
BANNED_DRIVE = "x1"


class KitError(Exception):
    pass


def factor_of(metal):
    return CAPACITANCE_FACTORS.get(metal, Decimal(1))


def scaled(token, factor):
    """Exact decimal product in the notation of the token, so that a read-back sees exactly the factor."""
    value = Decimal(token)
    if factor == 1 or value == 0:
        return token
    product = (value * factor).normalize()
    marker = next((letter for letter in token if letter in "eE"), None)
    if marker is None:
        return format(product, "f")
    sign, digits, exponent = product.as_tuple()
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    return f"{'-' if sign else ''}{mantissa}{marker}{exponent + len(digits) - 1:+03d}"


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: cannot read ({error})")


# liberty reading

STATEMENT = re.compile(r"""
    (?:\s|/\*.*?\*/|\\\n)*
    (?:
        (?P<close>\})
      | (?P<name>[A-Za-z_][\w.]*)\s*
        (?:
            \((?P<arguments>(?:"[^"]*"|[^()"])*)\)\s*(?:(?P<open>\{)|;?)
          | :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}"]*?)[ \t]*(?:;|(?=\n))
        )
      | (?P<end>\Z)
    )""", re.S | re.X)
BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


def skip_group(text, position, path):
    depth = 1
    for match in BRACE.finditer(text, position):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise KitError(f"{path}: group opened at line {text.count(chr(10), 0, position) + 1} is never closed")


def read_liberty(path):
    """Cells of one Liberty file: area, clock gating, sequential groups and pins."""
    text = read_text(path)
    cells = {}
    stack = []
    cell = pin_names = None
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise KitError(f"{path}:{line}: cannot parse '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("end") is not None:
            if stack:
                raise KitError(f"{path}: ends inside group {stack[-1]}")
            break
        if match.group("close"):
            if not stack:
                raise KitError(f"{path}:{text.count(chr(10), 0, position) + 1}: unmatched closing brace")
            stack.pop()
            continue
        name = match.group("name")
        where = stack[-1] if stack else None
        if match.group("open"):
            arguments = [unquote(part) for part in match.group("arguments").split(",")]
            if where is None and name == "library":
                stack.append("library")
            elif where == "library" and name == "cell":
                cell = {"area": None, "clock_gate": None, "sequential": False, "bus": False, "pins": {}}
                cells[arguments[0]] = cell
                stack.append("cell")
            elif where == "cell" and name == "pin":
                pin_names = arguments
                for pin in pin_names:
                    cell["pins"][pin] = {"direction": None, "function": None}
                stack.append("pin")
            elif where is None:
                raise KitError(f"{path}: top-level group {name} is not a library")
            else:
                if where == "cell" and name in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
                if where == "cell" and name in ("bus", "bundle"):
                    cell["bus"] = True
                position = skip_group(text, position, path)
            continue
        if match.group("value") is None or where is None:
            if where is None:
                raise KitError(f"{path}: statement {name} outside the library group")
            continue
        value = unquote(match.group("value"))
        if where == "cell" and name == "area":
            cell["area"] = value
        elif where == "cell" and name == "clock_gating_integrated_cell":
            cell["clock_gate"] = value
        elif where == "pin" and name in ("direction", "function"):
            for pin in pin_names:
                cell["pins"][pin][name] = value
    if not cells:
        raise KitError(f"{path}: no cells")
    return path, cells


# boolean functions of output pins

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'^&*|+()]))")


def parse_function(text):
    """Liberty function as a nested tuple; precedence is ' and !, then ^, then AND, then OR."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"unexpected '{text[position:]}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2) == "1"))
        else:
            tokens.append(("operator", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        token = peek()
        index += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "constant") or token[1] in ("(", "!")

    def either():
        terms = [both()]
        while peek()[1] in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        factors = [exclusive()]
        while peek()[1] in ("&", "*") or starts_operand(peek()):
            if peek()[1] in ("&", "*"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        terms = [unary()]
        while peek()[1] == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek()[1] == "!":
            take()
            return ("not", unary())
        kind, value = peek()
        take()
        if kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        elif value == "(":
            node = either()
            if peek()[1] != ")":
                raise ValueError("unbalanced parenthesis")
            take()
        else:
            raise ValueError("operand expected")
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise ValueError(f"unexpected '{tokens[index][1]}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    results = [evaluate(child, values) for child in node[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def truth_table(tree, inputs):
    rows = []
    for assignment in itertools.product((False, True), repeat=len(inputs)):
        rows.append(evaluate(tree, dict(zip(inputs, assignment))))
    return tuple(rows)


def reference_table(function, count):
    return tuple(function(*bits) for bits in itertools.product((False, True), repeat=count))


# function classes that the update bans, as truth tables over permuted inputs
FUNCTION_CLASSES = {
    "XOR2": (2, reference_table(lambda a, b: a != b, 2)),
    "XNOR2": (2, reference_table(lambda a, b: a == b, 2)),
    "AOI21": (3, reference_table(lambda a, b, c: not ((a and b) or c), 3)),
    "OAI21": (3, reference_table(lambda a, b, c: not ((a or b) and c), 3)),
}
CLASS_TEXT = {"XOR2": "two-input XOR", "XNOR2": "two-input XNOR",
              "AOI21": "three-input AOI !((a&b)|c)", "OAI21": "three-input OAI !((a|b)&c)"}
CELL_NAME = re.compile(r"^(?P<family>[A-Za-z0-9]+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?))(?P<variant>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<flavour>[A-Z]+)$")
LIBERTY_NAME = re.compile(r"^(?P<kit>[a-z0-9]+)_(?P<group>[A-Z0-9]+)_(?P<vt>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_"
                          r"(?P<revision>\w+)\.lib(?:\.gz)?$")


def classify(name, cell, path):
    """Function class of a cell, or None."""
    if cell["sequential"] or cell["bus"]:
        return None
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output" and data["function"]]
    inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
    if len(outputs) != 1 or len(inputs) not in (2, 3):
        return None
    function = cell["pins"][outputs[0]]["function"]
    try:
        tree = parse_function(function)
        tables = {truth_table(tree, list(order)) for order in itertools.permutations(inputs)}
    except (ValueError, KeyError) as error:
        raise KitError(f"{path}: cell {name}: cannot evaluate function '{function}' ({error})")
    for label, (count, table) in FUNCTION_CLASSES.items():
        if count == len(inputs) and table in tables:
            return label
    return None


def drive_strength(drive):
    """x1 is 1, xp33 is 0.33, x2p67 is 2.67."""
    digits = drive[1:]
    return float("0." + digits[1:] if digits.startswith("p") else digits.replace("p", "."))


def liberty_files(directory):
    try:
        names = sorted(os.listdir(directory))
    except OSError as error:
        raise KitError(f"{directory}: cannot list ({error.strerror})")
    chosen = []
    for name in names:
        if not re.search(r"\.lib(\.gz)?$", name):
            continue
        # memory macros and the multi-bit flop stand-ins carry no standard logic cell
        if name.startswith(("fakeram", "fakeregfile")) or re.search(r"_FAKE\.lib(\.gz)?$", name):
            continue
        match = LIBERTY_NAME.match(name)
        if not match:
            raise KitError(f"{directory}/{name}: cannot tell its Vt and corner from the name")
        chosen.append((match.group("vt"), match.group("corner"), os.path.join(directory, name)))
    if not chosen:
        raise KitError(f"{directory}: no standard cell Liberty files")
    return chosen


def derive_banned(directory, jobs):
    files = liberty_files(directory)
    with multiprocessing.Pool(jobs) as pool:
        libraries = dict(pool.map(read_liberty_safe, [path for _, _, path in files]))
    for path, result in libraries.items():
        if isinstance(result, str):
            raise KitError(result)

    # one view per Vt and corner, across the kit's file groups
    views = {}
    for vt, corner, path in files:
        view = views.setdefault(vt, {}).setdefault(corner, {})
        for name, cell in libraries[path].items():
            label = "clock gate" if cell["clock_gate"] else classify(name, cell, path)
            entry = (label, cell["area"])
            if name in view and view[name][:2] != entry:
                raise KitError(f"{path}: cell {name} differs from its copy in {view[name][2]}")
            view[name] = (label, cell["area"], path)

    derived = {}
    for vt in sorted(views):
        per_corner = {}
        for corner, view in sorted(views[vt].items()):
            per_corner[corner] = banned_in_view(f"{vt} {corner}", view)
        first_corner, first = next(iter(per_corner.items()))
        for corner, result in per_corner.items():
            if result["cells"] != first["cells"]:
                raise KitError(f"{vt}: corners {first_corner} and {corner} ban different cells: "
                               f"{sorted(first['cells'] ^ result['cells'])}")
        derived[vt] = dict(first, corners=sorted(per_corner), files=sum(
            1 for file_vt, _, _ in files if file_vt == vt))
    return derived


def read_liberty_safe(path):
    try:
        return read_liberty(path)
    except KitError as error:
        return path, str(error)


def banned_in_view(where, view):
    groups = []
    cells = set()
    for label in FUNCTION_CLASSES:
        members = sorted(name for name, (kind, _, _) in view.items() if kind == label)
        if not members:
            raise KitError(f"{where}: no {CLASS_TEXT[label]} cell")
        families = {}
        for name in members:
            match = CELL_NAME.match(name)
            if not match:
                raise KitError(f"{where}: cannot read the drive of {CLASS_TEXT[label]} cell {name}")
            family = match.group("family") + match.group("variant")
            families.setdefault(family, []).append((match.group("drive"), name))
        for family, drives in sorted(families.items()):
            chosen = [name for drive, name in drives if drive == BANNED_DRIVE]
            if not chosen:
                raise KitError(f"{where}: {CLASS_TEXT[label]} family {family} has no {BANNED_DRIVE} drive "
                               f"(drives {' '.join(drive for drive, _ in drives)})")
            drives.sort(key=lambda item: drive_strength(item[0]))
            groups.append({"label": label, "cells": chosen,
                           "note": f"family {family}, drives {' '.join(drive for drive, _ in drives)}"})
            cells.update(chosen)

    gates = {name: area for name, (kind, area, _) in view.items() if kind == "clock gate"}
    if not gates:
        raise KitError(f"{where}: no clock gate (clock_gating_integrated_cell)")
    areas = {}
    for name, area in gates.items():
        try:
            areas[name] = Decimal(area)
        except (ArithmeticError, TypeError):
            raise KitError(f"{where}: clock gate {name} has no readable area ({area})")
    smallest = min(areas.values())
    chosen = sorted(name for name, area in areas.items() if area == smallest)
    following = min((area for area in areas.values() if area > smallest), default=None)
    groups.append({"label": "clock gate", "cells": chosen,
                   "note": f"smallest of {len(gates)}, area {smallest} um2, next {following} um2"})
    cells.update(chosen)
    return {"groups": groups, "cells": cells}


# layer RC of the flow

SETRC_COMMANDS = {"set_layer_rc": {"-layer", "-via", "-resistance", "-capacitance"},
                  "set_wire_rc": {"-signal", "-clock", "-resistance", "-capacitance"}}
SWITCHES = {"-signal", "-clock"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def read_setrc(path, text=None):
    lines = (read_text(path) if text is None else text).splitlines()
    commands = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            commands.append((line, None))
            continue
        if words[0] not in SETRC_COMMANDS:
            raise KitError(f"{path}:{number}: cannot parse '{line.strip()}'")
        options = {}
        position = 1
        while position < len(words):
            option = words[position]
            if option not in SETRC_COMMANDS[words[0]] or option in options:
                raise KitError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if option in SWITCHES:
                options[option] = True
                position += 1
                continue
            if position + 1 >= len(words):
                raise KitError(f"{path}:{number}: {option} without a value")
            options[option] = words[position + 1]
            position += 2
        for option in ("-resistance", "-capacitance"):
            if option in options and not NUMBER.match(options[option]):
                raise KitError(f"{path}:{number}: {option} '{options[option]}' is not a number")
        if words[0] == "set_layer_rc" and len({"-layer", "-via"} & set(options)) != 1:
            raise KitError(f"{path}:{number}: set_layer_rc needs exactly one of -layer and -via")
        if words[0] == "set_wire_rc" and len(SWITCHES & set(options)) != 1:
            raise KitError(f"{path}:{number}: set_wire_rc needs exactly one of -signal and -clock")
        commands.append((line, (words[0], options)))
    layers = {}
    for _, command in commands:
        if command and command[0] == "set_layer_rc" and "-layer" in command[1]:
            layers[command[1]["-layer"]] = command[1]
    for metal in CAPACITANCE_FACTORS:
        if "-capacitance" not in layers.get(f"M{metal}", {}):
            raise KitError(f"{path}: no set_layer_rc capacitance for M{metal}")
    return commands


def layer_metal(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def wire_factor():
    return max(CAPACITANCE_FACTORS.values())


def write_command(name, options):
    words = [name]
    for option, value in options.items():
        words.append(option)
        if value is not True:
            words.append(value)
    return " ".join(words)


def factor_text():
    ranges = []
    for factor, metals in itertools.groupby(sorted(CAPACITANCE_FACTORS.items()), key=lambda item: item[1]):
        metals = [metal for metal, _ in metals]
        ranges.append(f"M{metals[0]} to M{metals[-1]} times {factor}")
    return " and ".join(ranges)


def raise_setrc(commands, source):
    out = [f"# generated by scripts/kit_update.py from {source}",
           f"# wire capacitance of {factor_text()}, resistance and vias unchanged"]
    table = []
    for line, command in commands:
        if command is None:
            if line.strip():
                out.append(line)
            continue
        name, options = command
        if name == "set_layer_rc" and "-layer" in options and "-capacitance" in options:
            factor = factor_of(layer_metal(options["-layer"]))
            new = dict(options, **{"-capacitance": scaled(options["-capacitance"], factor)})
            table.append((options["-layer"], options["-capacitance"], new["-capacitance"], factor))
            out.append(write_command(name, new))
        elif name == "set_wire_rc" and "-capacitance" in options:
            factor = wire_factor()
            if "-signal" in options:
                out.append("# the averaged estimates mix layers of both groups, so they take the larger factor")
            else:
                out.append("# sourced after a set_wire_rc -clock -layer choice, this line replaces it, "
                           "so repeat that choice after this file")
            new = dict(options, **{"-capacitance": scaled(options["-capacitance"], factor)})
            kind = "signal" if "-signal" in options else "clock"
            table.append((f"{kind} wire", options["-capacitance"], new["-capacitance"], factor))
            out.append(write_command(name, new))
        else:
            out.append(write_command(name, options))
    return "\n".join(out) + "\n", table


def check_setrc(old, new_text, path):
    """Every capacitance changed by exactly its factor and nothing else changed."""
    new = [command for _, command in read_setrc(path, new_text) if command]
    old = [command for _, command in old if command]
    if len(old) != len(new):
        raise KitError(f"{path}: read back {len(new)} commands, wrote {len(old)}")
    for (old_name, old_options), (new_name, new_options) in zip(old, new):
        if old_name != new_name or set(old_options) != set(new_options):
            raise KitError(f"{path}: read back {new_name} {new_options}, expected {old_name} {old_options}")
        for option, value in old_options.items():
            if option != "-capacitance":
                if new_options[option] != value:
                    raise KitError(f"{path}: {option} changed from {value} to {new_options[option]}")
                continue
            if old_name == "set_wire_rc":
                factor = wire_factor()
            else:
                factor = factor_of(layer_metal(old_options.get("-layer", "")))
            if Decimal(new_options[option]) != Decimal(value) * factor:
                raise KitError(f"{path}: capacitance {new_options[option]} is not {value} times {factor}")


# extraction rules

RULES_LINES = [
    ("title", re.compile(r"^Extraction Rules for OpenRCX$")),
    ("diagonal", re.compile(r"^DIAGMODEL (ON|OFF)$")),
    ("layers", re.compile(r"^LayerCount (\d+)$")),
    ("density rate", re.compile(r"^DensityRate (\d+)((?: \S+)*)$")),
    ("density model", re.compile(r"^DensityModel (\d+)$")),
    ("density end", re.compile(r"^END DensityModel (\d+)$")),
    ("section", re.compile(r"^Metal (\d+) (OVER|UNDER|OVERUNDER|DIAGUNDER|RESOVER)$")),
    ("widths", re.compile(r"^WIDTH Table (\d+) entries:((?: \S+)*)$")),
    ("table", re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) (\d+)$")),
    ("table between", re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$")),
    ("dist", re.compile(r"^DIST count (\d+) width (\S+)$")),
    ("dist end", re.compile(r"^END DIST$")),
]
# RESOVER rows hold spacings and a resistance, and no capacitance
CAPACITANCE_KINDS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


def read_rules(path, text=None):
    """Lines and DIST tables of an OpenRCX rules file."""
    lines = (read_text(path) if text is None else text).split("\n")
    tables = []
    section = table = None
    layer_count = None
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        words = " ".join(line.split())
        if not words:
            continue
        kind = match = None
        for kind, pattern in RULES_LINES:
            match = pattern.match(words)
            if match:
                break
        else:
            raise KitError(f"{path}:{number}: cannot parse '{line.strip()}'")
        if kind == "layers":
            layer_count = int(match.group(1))
        elif kind == "section":
            section = (int(match.group(1)), match.group(2))
            if layer_count is None or section[0] > layer_count:
                raise KitError(f"{path}:{number}: metal {section[0]} beyond the LayerCount")
            table = None
        elif kind == "widths":
            widths = match.group(2).split()
            if len(widths) != int(match.group(1)):
                raise KitError(f"{path}:{number}: WIDTH Table declares {match.group(1)} entries "
                               f"and lists {len(widths)}")
        elif kind in ("table", "table between"):
            metal = int(match.group(1))
            table_kind = "OVERUNDER" if kind == "table between" else match.group(2)
            if section != (metal, table_kind):
                raise KitError(f"{path}:{number}: table '{words}' outside its Metal {metal} {table_kind} section")
            table = (metal, table_kind, words)
        elif kind == "dist":
            if table is None:
                raise KitError(f"{path}:{number}: DIST table without a Metal table line")
            count = int(match.group(1))
            rows = []
            start = number
            while number < len(lines) and " ".join(lines[number].split()) != "END DIST":
                fields = lines[number].split()
                if len(fields) != 4 or not all(NUMBER.match(field) for field in fields):
                    break
                rows.append((number, fields))
                number += 1
            if number >= len(lines) or " ".join(lines[number].split()) != "END DIST" or len(rows) != count:
                raise KitError(f"{path}:{start}: DIST table of '{table[2]}' declares {count} rows "
                               f"and has {len(rows)} before line {number + 1}")
            number += 1
            tables.append({"metal": table[0], "kind": table[1], "title": table[2], "width": match.group(2),
                           "line": start, "rows": rows})
        elif kind == "dist end":
            raise KitError(f"{path}:{number}: END DIST without a DIST table")
    for metal in CAPACITANCE_FACTORS:
        if not any(entry["metal"] == metal and entry["kind"] in CAPACITANCE_KINDS and entry["rows"]
                   for entry in tables):
            raise KitError(f"{path}: no capacitance table for metal {metal}")
    return lines, tables


def raise_rules(lines, tables):
    out = list(lines)
    summary = {}
    for entry in tables:
        factor = factor_of(entry["metal"])
        record = summary.setdefault(entry["metal"], {"tables": 0, "values": 0, "nonzero": 0, "factor": factor})
        if entry["kind"] not in CAPACITANCE_KINDS or factor == 1 or not entry["rows"]:
            continue
        record["tables"] += 1
        for number, fields in entry["rows"]:
            distance, coupling, fringe, resistance = fields
            out[number] = " ".join([distance, scaled(coupling, factor), scaled(fringe, factor), resistance])
            record["values"] += 2
            record["nonzero"] += sum(Decimal(value) != 0 for value in (coupling, fringe))
    return "\n".join(out), summary


def check_rules(lines, tables, new_text, path):
    """Capacitance columns changed by exactly the factor, every other character unchanged."""
    new_lines, new_tables = read_rules(path, new_text)
    if len(new_lines) != len(lines) or len(new_tables) != len(tables):
        raise KitError(f"{path}: read back {len(new_lines)} lines and {len(new_tables)} tables, "
                       f"expected {len(lines)} and {len(tables)}")
    rows = set()
    for old, new in zip(tables, new_tables):
        factor = factor_of(old["metal"]) if old["kind"] in CAPACITANCE_KINDS else Decimal(1)
        for (number, old_fields), (_, new_fields) in zip(old["rows"], new["rows"]):
            rows.add(number)
            for column, (before, after) in enumerate(zip(old_fields, new_fields)):
                if column in (1, 2):
                    if Decimal(after) != Decimal(before) * factor:
                        raise KitError(f"{path}:{number + 1}: {after} is not {before} times {factor}")
                elif after != before:
                    raise KitError(f"{path}:{number + 1}: column {column + 1} changed from {before} to {after}")
            if factor == 1 and lines[number] != new_lines[number]:
                raise KitError(f"{path}:{number + 1}: unscaled row changed")
    for number, (before, after) in enumerate(zip(lines, new_lines)):
        if number not in rows and before != after:
            raise KitError(f"{path}:{number + 1}: line changed from '{before}' to '{after}'")


# report and outputs

def print_banned(derived):
    print("banned cells by Vt")
    for vt, result in derived.items():
        print(f"  {vt}: {result['files']} Liberty files, corners {' '.join(result['corners'])}")
        for group in result["groups"]:
            print(f"    {group['label']:<11} {' '.join(group['cells']):<24} ({group['note']})")


def print_layer_rc(table):
    print("layer RC capacitance (fF/um)")
    print(f"  {'layer':<12} {'old':>12} {'new':>14} {'factor':>7}")
    for layer, old, new, factor in table:
        print(f"  {layer:<12} {old:>12} {new:>14} {factor:>7}")


def print_rules(summary):
    print("extraction rules (coupling and fringe columns)")
    print(f"  {'metal':<6} {'tables':>7} {'values':>7} {'nonzero':>8} {'factor':>7}")
    for metal, record in sorted(summary.items()):
        if record["factor"] == 1:
            print(f"  {metal:<6} {'unchanged':>7}")
            continue
        print(f"  {metal:<6} {record['tables']:>7} {record['values']:>7} {record['nonzero']:>8} "
              f"{record['factor']:>7}")


def write_outputs(out, derived, layer_rc, rules):
    os.makedirs(out, exist_ok=True)
    banned = sorted(set().union(*(result["cells"] for result in derived.values())))
    files = {
        "banned_cells.txt": "\n".join(banned) + "\n",
        "dont_use.tcl": dont_use_script(banned),
        "layer_rc.tcl": layer_rc,
        "rcx_patterns.rules": rules,
    }
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
    return banned


def dont_use_script(banned):
    body = "\n".join(f"  {name}" for name in banned)
    return f"""# generated by scripts/kit_update.py from the installed Liberty files
set ::kit_banned_cells {{
{body}
}}

# cells of a Vt that is not loaded are passed over, since set_dont_use warns on each
foreach cell_name $::kit_banned_cells {{
  set library_cells [get_lib_cells -quiet */$cell_name]
  if {{[llength $library_cells] > 0}} {{
    set_dont_use $library_cells
  }}
}}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--lib-dir", help="Liberty folder (default: the platform's lib/NLDM)")
    parser.add_argument("--rules", help="OpenRCX rules (default: the platform's rcx_patterns.rules)")
    parser.add_argument("--setrc", help="layer RC script (default: the platform's setRC.tcl)")
    parser.add_argument("--jobs", type=int, default=2, help="processes that read Liberty")
    arguments = parser.parse_args()

    platform = os.path.join(arguments.flow_home, "platforms", "asap7")
    lib_dir = arguments.lib_dir or os.path.join(platform, "lib", "NLDM")
    rules_path = arguments.rules or os.path.join(platform, "rcx_patterns.rules")
    setrc_path = arguments.setrc or os.path.join(platform, "setRC.tcl")
    out = arguments.out

    try:
        commands = read_setrc(setrc_path)
        layer_rc, layer_table = raise_setrc(commands, setrc_path)
        check_setrc(commands, layer_rc, os.path.join(out, "layer_rc.tcl"))

        lines, tables = read_rules(rules_path)
        rules, summary = raise_rules(lines, tables)
        check_rules(lines, tables, rules, os.path.join(out, "rcx_patterns.rules"))

        derived = derive_banned(lib_dir, arguments.jobs)
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        return 1

    print_banned(derived)
    print_layer_rc(layer_table)
    print_rules(summary)
    banned = write_outputs(out, derived, layer_rc, rules)
    print(f"wrote {len(banned)} banned cells, layer RC and extraction rules to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
