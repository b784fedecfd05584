#!/usr/bin/env python3
"""Leakage of the standard cells of routed DEFs, per corner, split by Vt and by class."""

import argparse
import bisect
import os
import re
import sys
import zlib
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

RULES = """\
A cell's leakage is its Liberty's state-independent figure: cell_leakage_power
where the cell has one, else the sum over its pg pins of the leakage_power
groups without a `when` condition. A pg pin with only state groups takes their
mean, and the report names the cells where that was done. Each library's
leakage_power_unit is read and every figure is given in uW.

Physical-only cells (FILLER*, DECAP*, TAPCELL*) have no Liberty and are only
counted. Masters that are not kit standard cells (the SRAM macros) are reported
apart and never enter the standard-cell total. Classes: registers (the Liberty
cell has an ff or latch group), clock tree (clock gates, and every standard
cell whose output pin drives a net marked USE CLOCK), other logic.

With two or more designs, each later one is compared with the first. With
--min-saving and --corner, the last design's standard-cell leakage at that
corner must be at least that many percent below the first's.

Exit status 0 when every input was read (and the saving is met, if asked), 1
when the saving is missed, 2 when an input cannot be read or a logic cell has
no leakage figure.
"""

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_ORDER = ("SLVT", "LVT", "RVT")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
CLASS_ORDER = ("registers", "clock tree", "logic")
CLOCK_GATE_NAME = re.compile(r"^ICG")
POWER_PREFIX = {"f": 1e-9, "p": 1e-6, "n": 1e-3, "u": 1.0, "m": 1e3, "": 1e6}

# Liberty patterns start with a literal so that the regular expression engine can skip ahead quickly;
# the character before a match is checked apart (see word_start)
LIB_COMMENT = re.compile(rb"/\*.*?\*/", re.S)
LIB_HEAD = re.compile(rb"library\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
LIB_UNIT = re.compile(rb"leakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([fpnum]?)W\s*\"?\s*;")
LIB_NOMINAL = re.compile(rb"nom_(voltage|temperature)\s*:\s*\"?([-+0-9.eE]+)")
LIB_CELL = re.compile(rb"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
LIB_CELL_LEAKAGE = re.compile(rb"cell_leakage_power\s*:\s*\"?([^;\"\s]+)\"?\s*;")
LIB_LEAKAGE_GROUP = re.compile(rb"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
LIB_PIN = re.compile(rb"pin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(rb"direction\s*:\s*\"?(\w+)")
LIB_STATE = (re.compile(rb"ff(?:_bank)?\s*\("), re.compile(rb"latch(?:_bank)?\s*\("))
LIB_CLOCK_GATE = re.compile(rb"clock_gating_integrated_cell\s*:")
GROUP_VALUE = re.compile(rb"(?:^|[;\s{])value\s*:\s*\"?([^;\"\s]+)\"?\s*;")
GROUP_WHEN = re.compile(rb"(?:^|[;\s{])when\s*:\s*\"([^\"]*)\"")
GROUP_PG_PIN = re.compile(rb"(?:^|[;\s{])related_pg_pin\s*:\s*\"?(\w+)")

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_USE_CLOCK = re.compile(r"\+\s*USE\s+CLOCK\b")


class Unreadable(Exception):
    pass


def word_start(text, position):
    """True when the match at position does not continue a longer name (pg_pin, default_cell_leakage_power)."""
    return position == 0 or not (text[position - 1:position].isalnum() or text[position - 1:position] == b"_")


def read_bytes(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if data[:2] == b"\x1f\x8b":
        try:
            data = zlib.decompress(data, 47)
        except zlib.error as error:
            raise Unreadable(f"{path}: bad gzip data ({error})")
    return data


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what}: '{text.decode(errors='replace')}' is not a number")


def read_liberty(path):
    """Cells of one Liberty file: leakage in uW, how it was taken, pin directions, register and clock gate flags."""
    text = LIB_COMMENT.sub(b" ", read_bytes(path))
    head = LIB_HEAD.search(text)
    if not head:
        raise Unreadable(f"{path}: no library group")
    if text.count(b"{") != text.count(b"}") or not text.rstrip().endswith(b"}"):
        raise Unreadable(f"{path}: unbalanced braces, the file is cut or damaged")
    unit = LIB_UNIT.search(text)
    if not unit:
        raise Unreadable(f"{path}: no leakage_power_unit")
    scale = number(unit.group(1), f"{path}: leakage_power_unit") * POWER_PREFIX[unit.group(2).decode()]
    cells_at = [match for match in LIB_CELL.finditer(text) if word_start(text, match.start())]
    if not cells_at:
        raise Unreadable(f"{path}: no cell")
    nominal = {key.decode(): float(value) for key, value in LIB_NOMINAL.findall(text[:cells_at[0].start()])}
    starts = [match.start() for match in cells_at]

    def owner(position):
        index = bisect.bisect_right(starts, position) - 1
        return index if index >= 0 else None

    def by_cell(pattern):
        found = defaultdict(list)
        for match in pattern.finditer(text, starts[0]):
            if word_start(text, match.start()):
                found[owner(match.start())].append(match)
        return found

    cell_leakage = by_cell(LIB_CELL_LEAKAGE)
    groups = by_cell(LIB_LEAKAGE_GROUP)
    pins = by_cell(LIB_PIN)
    directions = by_cell(LIB_DIRECTION)
    states = by_cell(LIB_STATE[0])
    for index, found in by_cell(LIB_STATE[1]).items():
        states[index] += found
    gates = by_cell(LIB_CLOCK_GATE)

    cells = {}
    for index, match in enumerate(cells_at):
        name = match.group(1).decode()
        where = f"{path}: cell {name}"
        cell = {"library": path, "pins": {}, "register": bool(states.get(index)),
                "clock_gate": bool(gates.get(index)), "leakage": None, "how": None}
        # each pin takes the first direction between its head and the next pin head
        pin_starts = [pin.start() for pin in pins.get(index, [])]
        for pin_index, pin in enumerate(pins.get(index, [])):
            end = pin_starts[pin_index + 1] if pin_index + 1 < len(pin_starts) else len(text)
            direction = next((found.group(1).decode() for found in directions.get(index, [])
                              if pin.end() <= found.start() < end), None)
            for pin_name in pin.group(1).decode().split(","):
                cell["pins"][pin_name.strip()] = direction
        if cell_leakage.get(index):
            cell["leakage"] = number(cell_leakage[index][0].group(1), where) * scale
            cell["how"] = "cell_leakage_power"
        elif groups.get(index):
            plain = defaultdict(float)
            by_state = defaultdict(list)
            for group in groups[index]:
                body = group.group(1)
                value = GROUP_VALUE.search(body)
                if not value:
                    raise Unreadable(f"{where}: leakage_power group without a value")
                pg_pin = GROUP_PG_PIN.search(body)
                key = pg_pin.group(1).decode() if pg_pin else ""
                if GROUP_WHEN.search(body):
                    by_state[key].append(number(value.group(1), where))
                else:
                    plain[key] += number(value.group(1), where)
            total = sum(plain.values())
            averaged = sorted(key for key in by_state if key not in plain)
            for key in averaged:
                total += sum(by_state[key]) / len(by_state[key])
            cell["leakage"] = total * scale
            cell["how"] = f"state mean ({', '.join(pin or 'no pg pin' for pin in averaged)})" if averaged else "no when"
        cells[name] = cell
    return {"path": path, "name": head.group(1).decode(), "cells": cells, "nominal": nominal}


def read_def(path):
    """Components (instance to master) and the (instance, pin) pairs of the nets marked USE CLOCK."""
    text = read_bytes(path).decode("latin-1")
    design = {"path": path, "components": {}, "clock_nets": {}, "nets": 0}
    if not re.search(r"^END DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut")
    head = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not head:
        raise Unreadable(f"{path}: no COMPONENTS section")
    end = re.compile(r"^END COMPONENTS\b", re.M).search(text, head.end())
    if not end:
        raise Unreadable(f"{path}: no END COMPONENTS, the file is cut")
    statements = text[head.end():end.start()].split(";")
    if statements[-1].strip():
        raise Unreadable(f"{path}: unterminated statement at the end of COMPONENTS")
    components = design["components"]
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unreadable component '{' '.join(words)[:60]}'")
        components[words[1]] = words[2]
    listed = len(statements) - 1
    if listed != int(head.group(1)) or len(components) != listed:
        raise Unreadable(f"{path}: COMPONENTS declares {head.group(1)} and lists {listed}"
                         + (f", {listed - len(components)} of them twice" if len(components) != listed else ""))

    head = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not head:
        raise Unreadable(f"{path}: no NETS section")
    end = re.compile(r"^END NETS\b", re.M).search(text, head.end())
    if not end:
        raise Unreadable(f"{path}: no END NETS, the file is cut")
    statements = text[head.end():end.start()].split(";")
    if statements[-1].strip():
        raise Unreadable(f"{path}: unterminated statement at the end of NETS")
    for statement in statements[:-1]:
        statement = statement.lstrip()
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unreadable net '{statement[:60]}'")
        if "CLOCK" in statement and DEF_USE_CLOCK.search(statement):
            name = statement.split(None, 2)[1]
            connections = [pair for pair in DEF_CONNECTION.findall(statement.split("+", 1)[0]) if pair[0] != "PIN"]
            for instance, _ in connections:
                if instance not in components:
                    raise Unreadable(f"{path}: clock net {name} connects {instance}, which COMPONENTS does not list")
            design["clock_nets"][name] = connections
    design["nets"] = len(statements) - 1
    if design["nets"] != int(head.group(1)):
        raise Unreadable(f"{path}: NETS declares {head.group(1)} and lists {design['nets']}")
    return design


def parse_pairs(values, option):
    pairs = []
    for value in values:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            raise Unreadable(f"{option} '{value}': expected NAME=FILE")
        pairs.append((key, rest))
    return pairs


def kind_of(master):
    """'physical', ('cell', Vt) or 'macro'."""
    if master.startswith(PHYSICAL_ONLY):
        return "physical"
    match = KIT_CELL.match(master)
    if not match:
        return "macro"
    if match.group(1) not in FLAVOURS:
        return ("cell", None)
    return ("cell", FLAVOURS[match.group(1)])


def classify(design, any_cell):
    """Class of each standard-cell instance, and notes about the clock nets."""
    drivers = set()
    unknown_pins = []
    for net, connections in design["clock_nets"].items():
        for instance, pin in connections:
            master = design["components"][instance]
            kind = kind_of(master)
            if kind in ("physical", "macro"):
                continue
            direction = any_cell(master)["pins"].get(pin)
            if direction is None:
                unknown_pins.append(f"{master} pin {pin} (net {net})")
            elif direction in ("output", "inout"):
                drivers.add(instance)
    if unknown_pins:
        raise Unreadable(f"{design['path']}: no Liberty direction for {len(unknown_pins)} clock-net pins, such as "
                         + "; ".join(unknown_pins[:3]))
    classes = {}
    registers_on_clock = 0
    for instance, master in design["components"].items():
        if kind_of(master) in ("physical", "macro"):
            continue
        cell = any_cell(master)
        if cell["clock_gate"] or CLOCK_GATE_NAME.match(master):
            classes[instance] = "clock tree"
        elif cell["register"]:
            classes[instance] = "registers"
            registers_on_clock += instance in drivers
        elif instance in drivers:
            classes[instance] = "clock tree"
        else:
            classes[instance] = "logic"
    return classes, len(drivers), registers_on_clock


def measure(design, corners, libraries):
    """Per corner: counts and uW by Vt, by class, of the macros; the masters whose figure needed a note."""
    def any_cell(master):
        for corner in corners:
            if master in libraries[corner]:
                return libraries[corner][master]
        return None

    masters = Counter(design["components"].values())
    counts = {"vt": Counter(), "class": Counter(), "macro": Counter(), "physical": Counter()}
    problems = []
    notes = defaultdict(set)
    for master, count in masters.items():
        kind = kind_of(master)
        if kind == "physical":
            counts["physical"][next(prefix for prefix in PHYSICAL_ONLY if master.startswith(prefix))] += count
            continue
        if kind == "macro":
            counts["macro"][master] += count
        elif kind[1] is None:
            problems.append(f"{master} is of no Vt flavour (SLVT, LVT, RVT)")
            continue
        for corner in corners:
            cell = libraries[corner].get(master)
            if cell is None:
                problems.append(f"{corner}: no Liberty cell {master}")
            elif cell["leakage"] is None:
                problems.append(f"{corner}: Liberty cell {master} ({cell['library']}) has no leakage figure")
            elif cell["how"] != "no when" and kind != "macro":
                notes[(corner, cell["how"])].add((master, os.path.basename(cell["library"])))
    if problems:
        raise Unreadable(f"{design['path']}: {len(problems)} masters cannot be measured: "
                         + "; ".join(sorted(problems)[:6]) + ("; ..." if len(problems) > 6 else ""))

    classes, drivers, registers_on_clock = classify(design, any_cell)
    uw = {corner: {"vt": Counter(), "class": Counter(), "macro": Counter()} for corner in corners}
    for instance, master in design["components"].items():
        kind = kind_of(master)
        if kind == "physical":
            continue
        if kind == "macro":
            for corner in corners:
                uw[corner]["macro"][master] += libraries[corner][master]["leakage"]
            continue
        vt, group = kind[1], classes[instance]
        counts["vt"][vt] += 1
        counts["class"][group] += 1
        for corner in corners:
            leakage = libraries[corner][master]["leakage"]
            uw[corner]["vt"][vt] += leakage
            uw[corner]["class"][group] += leakage
    return {"counts": counts, "uw": uw, "notes": notes, "drivers": drivers,
            "registers_on_clock": registers_on_clock}


def load_libraries(corner_files, jobs):
    """Cells of each corner, by name; a cell found twice must carry the same figure."""
    paths = sorted({path for files in corner_files.values() for path in files})
    if jobs > 1 and len(paths) > 1:
        with ProcessPoolExecutor(max_workers=min(jobs, len(paths))) as pool:
            read = dict(zip(paths, pool.map(read_liberty_safe, paths)))
    else:
        read = {path: read_liberty_safe(path) for path in paths}
    for result in read.values():
        if isinstance(result, Unreadable):
            raise result
    libraries, conditions = {}, {}
    for corner, files in corner_files.items():
        cells = {}
        kit, other = set(), set()
        for path in files:
            library = read[path]
            is_kit = any(KIT_CELL.match(name) for name in library["cells"])
            nominal = (library["nominal"].get("voltage"), library["nominal"].get("temperature"))
            (kit if is_kit else other).add(nominal)
            for name, cell in library["cells"].items():
                known = cells.get(name)
                if known and known["leakage"] != cell["leakage"]:
                    raise Unreadable(f"{corner}: cell {name} is in {known['library']} and in {path} "
                                     "with different leakage")
                cells.setdefault(name, cell)
        if len(kit) > 1:
            raise Unreadable(f"{corner}: the standard-cell libraries are of different conditions "
                             + ", ".join(describe(nominal) for nominal in sorted(kit, key=str)))
        libraries[corner] = cells
        conditions[corner] = (kit, other)
    return libraries, conditions


def read_liberty_safe(path):
    try:
        return read_liberty(path)
    except Unreadable as error:
        return error


def describe(nominal):
    voltage, temperature = nominal
    return f"{voltage:g} V {temperature:g} C" if voltage is not None and temperature is not None else "not stated"


def table(headers, rows, align=None):
    """A reStructuredText simple table; the first column is left-aligned, the others right-aligned."""
    cells = [headers] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            value = str(value)
            parts.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def uw_text(value):
    return f"{value:,.2f}"


def share_text(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def change_text(new, old):
    delta = new - old
    percent = f"{100.0 * delta / old:+.2f}%" if old else "n/a"
    return f"{delta:+,.2f}", percent


def report_design(label, design, result, corners):
    counts, uw = result["counts"], result["uw"]
    total_cells = sum(counts["vt"].values())
    physical = counts["physical"]
    print(f"Design {label}: {design['path']}")
    print()
    print(f"{len(design['components']):,} components: {total_cells:,} standard cells, "
          f"{sum(counts['macro'].values())} macros, {sum(physical.values()):,} physical-only cells without leakage ("
          + ", ".join(f"{prefix} {physical[prefix]:,}" for prefix in PHYSICAL_ONLY) + ").")
    print(f"{len(design['clock_nets'])} of {design['nets']:,} nets are marked USE CLOCK; "
          f"{result['drivers']} standard cells drive them.")
    if result["registers_on_clock"]:
        print(f"{result['registers_on_clock']} registers drive a clock net; they are counted as registers.")
    print()
    headers = ["Vt", "cells"]
    for corner in corners:
        headers += [f"{corner} uW", f"{corner} share"]
    rows = []
    for vt in VT_ORDER:
        row = [vt, f"{counts['vt'][vt]:,}"]
        for corner in corners:
            total = sum(uw[corner]["vt"].values())
            row += [uw_text(uw[corner]["vt"][vt]), share_text(uw[corner]["vt"][vt], total)]
        rows.append(row)
    row = ["total", f"{total_cells:,}"]
    for corner in corners:
        row += [uw_text(sum(uw[corner]["vt"].values())), "100.0%"]
    rows.append(row)
    print(f"Standard-cell leakage of {label} by Vt")
    print()
    print(table(headers, rows))
    print()
    rows = []
    for name in CLASS_ORDER:
        row = [name, f"{counts['class'][name]:,}"]
        for corner in corners:
            total = sum(uw[corner]["class"].values())
            row += [uw_text(uw[corner]["class"][name]), share_text(uw[corner]["class"][name], total)]
        rows.append(row)
    row = ["total", f"{total_cells:,}"]
    for corner in corners:
        row += [uw_text(sum(uw[corner]["class"].values())), "100.0%"]
    rows.append(row)
    print(f"Standard-cell leakage of {label} by class")
    print()
    print(table(["class"] + headers[1:], rows))
    print()
    if counts["macro"]:
        headers = ["macro", "instances"] + [f"{corner} uW" for corner in corners]
        rows = [[master, counts["macro"][master]] + [uw_text(uw[corner]["macro"][master]) for corner in corners]
                for master in sorted(counts["macro"])]
        rows.append(["total", sum(counts["macro"].values())]
                    + [uw_text(sum(uw[corner]["macro"].values())) for corner in corners])
        print(f"Macros of {label}, apart from the standard cells")
        print()
        print(table(headers, rows))
        print()
    for (corner, how), found in sorted(result["notes"].items()):
        masters = sorted(master for master, _ in found)
        shown = ", ".join(masters[:8]) + (", ..." if len(masters) > 8 else "")
        files = ", ".join(sorted({library for _, library in found}))
        if how == "cell_leakage_power":
            print(f"Note: {corner}: {len(masters)} masters of {label} take cell_leakage_power from {files}: {shown}")
        else:
            print(f"Note: {corner}: {len(masters)} masters of {label} have no state-independent group in {files}, "
                  f"the mean of their state groups is taken, {how}: {shown}")
    if result["notes"]:
        print()


def report_change(first, later, results, corners):
    base, new = results[first], results[later]
    rows = []

    def add(name, count_old, count_new, values_old, values_new):
        row = [name, f"{count_new - count_old:+,}"]
        for corner in corners:
            row += list(change_text(values_new[corner], values_old[corner]))
        rows.append(row)

    for vt in VT_ORDER:
        add(vt, base["counts"]["vt"][vt], new["counts"]["vt"][vt],
            {corner: base["uw"][corner]["vt"][vt] for corner in corners},
            {corner: new["uw"][corner]["vt"][vt] for corner in corners})
    for name in CLASS_ORDER:
        add(name, base["counts"]["class"][name], new["counts"]["class"][name],
            {corner: base["uw"][corner]["class"][name] for corner in corners},
            {corner: new["uw"][corner]["class"][name] for corner in corners})
    add("total", sum(base["counts"]["vt"].values()), sum(new["counts"]["vt"].values()),
        {corner: sum(base["uw"][corner]["vt"].values()) for corner in corners},
        {corner: sum(new["uw"][corner]["vt"].values()) for corner in corners})
    add("macros", sum(base["counts"]["macro"].values()), sum(new["counts"]["macro"].values()),
        {corner: sum(base["uw"][corner]["macro"].values()) for corner in corners},
        {corner: sum(new["uw"][corner]["macro"].values()) for corner in corners})
    headers = ["split", "cells"]
    for corner in corners:
        headers += [f"{corner} uW", f"{corner} %"]
    print(f"Change of {later} against {first} (macros apart, not in the total)")
    print()
    print(table(headers, rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", action="append", required=True, metavar="LABEL=DEF",
                        help="a routed DEF and its label; the first is the base of the comparison")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE[,FILE...]",
                        help="Liberty files of a corner (plain or gz), comma-separated or in repeated options")
    parser.add_argument("--min-saving", type=float, metavar="PCT",
                        help="smallest saving of the last design against the first, in percent of the first")
    parser.add_argument("--corner", help="corner of the --min-saving bar")
    parser.add_argument("--jobs", type=int, default=8, help="Liberty files read at once")
    arguments = parser.parse_args()

    try:
        designs = parse_pairs(arguments.design, "--design")
        labels = [label for label, _ in designs]
        if len(set(labels)) != len(labels):
            raise Unreadable("a design label is given twice")
        corner_files = {}
        for corner, files in parse_pairs(arguments.liberty, "--liberty"):
            corner_files.setdefault(corner, [])
            corner_files[corner] += [path for path in files.split(",") if path]
        corners = list(corner_files)
        if (arguments.min_saving is None) != (arguments.corner is None):
            raise Unreadable("--min-saving and --corner go together")
        if arguments.corner is not None:
            if arguments.corner not in corners:
                raise Unreadable(f"--corner {arguments.corner} has no --liberty")
            if len(designs) < 2:
                raise Unreadable("--min-saving needs two designs or more")
        libraries, conditions = load_libraries(corner_files, arguments.jobs)
        read = {label: read_def(path) for label, path in designs}
        results = {label: measure(read[label], corners, libraries)
                   for label, _ in designs}
    except Unreadable as error:
        print(f"ERROR cannot measure: {error}")
        return 2

    print("Leakage of the standard cells: cell_leakage_power where a cell has it, else the sum over pg pins "
          "of the leakage_power groups without when; in uW")
    print()
    rows = []
    for corner in corners:
        kit, other = conditions[corner]
        rows.append([corner, len(corner_files[corner]), f"{len(libraries[corner]):,}",
                     ", ".join(describe(nominal) for nominal in sorted(kit, key=str)) or "none",
                     ", ".join(describe(nominal) for nominal in sorted(other, key=str)) or "none"])
    print(table(["corner", "files", "cells", "standard cells at", "other libraries at"], rows))
    print()
    for label, _ in designs:
        report_design(label, read[label], results[label], corners)
    first = labels[0]
    for later in labels[1:]:
        report_change(first, later, results, corners)

    if arguments.min_saving is None:
        return 0
    last = labels[-1]
    old = sum(results[first]["uw"][arguments.corner]["vt"].values())
    new = sum(results[last]["uw"][arguments.corner]["vt"].values())
    saving = 100.0 * (old - new) / old if old else 0.0
    figures = (f"{last} {new:,.2f} uW against {first} {old:,.2f} uW at {arguments.corner}, "
               f"saving {saving:.2f}% (bar {arguments.min_saving:g}%)")
    if saving < arguments.min_saving:
        print(f"FAIL standard-cell leakage: {figures}")
        return 1
    print(f"PASS standard-cell leakage: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
