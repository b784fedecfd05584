#!/usr/bin/env python3
"""Compares a Vt-swapped DEF with the routed DEF it started from."""

import argparse
import re
import sys
from collections import Counter

RULES = """\
A Vt swap (leakage recovery) may only give a standard cell another threshold
voltage of the same cell and drive: _ASAP7_75t_SL to _L or _R, _L to _R (any
other direction among L, R and SL is allowed and reported). Nothing else may
change: the same instances at the same places, orientations and placement
status; each swapped master of the same function and drive and, by the LEFs,
of the same size, pin names and pin shapes; fill, decap and tap cells as they
were; no banned master; the same pins, die area, connections, routing of each
net, special nets and other sections. The SLVT share of the logic instances
(taps, fill and decap aside, counted as scripts/vt_share.py counts) must stay
within its limit.

Exit status 0 (PASS) when all hold, 1 with one FAIL line per miss, 2 (ERROR)
when an input cannot be read.
"""

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
DRIVE = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?[A-Za-z]*)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SWAP_FLAVOURS = ("L", "R", "SL")
LEAKAGE_DIRECTIONS = (("SL", "L"), ("SL", "R"), ("L", "R"))
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")
EXAMPLES = 5


class Unreadable(Exception):
    pass


# LEF


def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    tokens = []
    for line in text.splitlines():
        cut = line.find("#")
        if cut >= 0:
            line = line[:cut]
        tokens.extend(line.replace(";", " ; ").split())
    return tokens


def number(token):
    try:
        return round(float(token), 6)
    except ValueError:
        return token


def read_lef(path, macros):
    """Add the SIZE and the pin shapes of each MACRO of one LEF to macros."""
    tokens = lef_tokens(path)
    position = 0

    def statement():
        """The tokens up to the next ';', which is passed."""
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def skip_to_end(name):
        nonlocal position
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            position += 1
        position += 2

    found = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "PROPERTYDEFINITIONS":
                skip_to_end("PROPERTYDEFINITIONS")
            elif token == "MACRO":
                name = tokens[position + 1]
                position += 2
                size, pins = None, {}
                while not (tokens[position] == "END" and tokens[position + 1] == name):
                    token = tokens[position]
                    if token == "END":
                        raise Unreadable(f"{path}: MACRO {name} has an END {tokens[position + 1]}")
                    if token == "SIZE":
                        words = statement()
                        if len(words) != 4 or words[2] != "BY":
                            raise Unreadable(f"{path}: MACRO {name} has an unreadable SIZE")
                        size = (number(words[1]), number(words[3]))
                    elif token == "PIN":
                        pin = tokens[position + 1]
                        position += 2
                        shapes = []
                        while not (tokens[position] == "END" and tokens[position + 1] == pin):
                            if tokens[position] == "PORT":
                                position += 1
                                layer = None
                                while tokens[position] != "END":
                                    words = statement()
                                    if words[0] == "LAYER":
                                        layer = words[1]
                                    else:
                                        shapes.append((layer,) + tuple(number(word) for word in words))
                                position += 1
                            else:
                                statement()
                        position += 2
                        if pin in pins:
                            raise Unreadable(f"{path}: MACRO {name} defines PIN {pin} twice")
                        pins[pin] = tuple(sorted(shapes, key=repr))
                    elif token == "OBS":
                        position += 1
                        while tokens[position] != "END":
                            statement()
                        position += 1
                    else:
                        statement()
                position += 2
                if size is None:
                    raise Unreadable(f"{path}: MACRO {name} has no SIZE")
                macros[name] = (size, tuple(sorted(pins.items())))
                found += 1
            else:
                position += 1
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: cut short or unreadable near token {position}")
    if not found:
        raise Unreadable(f"{path}: defines no MACRO")


def footprint_difference(first, second):
    """Why two LEF footprints differ, or None when they are the same."""
    (size, pins), (other_size, other_pins) = first, second
    if size != other_size:
        return f"size {size[0]:g} x {size[1]:g} is {other_size[0]:g} x {other_size[1]:g}"
    names, other_names = dict(pins), dict(other_pins)
    if set(names) != set(other_names):
        return f"pins {' '.join(sorted(names))} are {' '.join(sorted(other_names))}"
    changed = sorted(name for name in names if names[name] != other_names[name])
    if changed:
        return "shapes of pin " + " ".join(changed) + " differ"
    return None


# DEF


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.ended = False
        self.declared = {}
        self.components = {}  # name: (master, status, x, y, orient, other attributes)
        self.pins = {}  # name: text
        self.nets = {}  # name: (sorted connections, routing text)
        self.specialnets = {}  # name: text
        self.other = []  # every other line outside the four sections, in order


def read_def(path):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section = None
    parts = []
    handlers = {
        "COMPONENTS": component_statement,
        "PINS": pin_statement,
        "NETS": net_statement,
        "SPECIALNETS": specialnet_statement,
    }
    try:
        with handle:
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                if section is not None:
                    if line.startswith("END ") and line.split() == ["END", section]:
                        if parts:
                            raise Unreadable(f"{path}: unterminated statement at the end of {section}")
                        section = None
                        continue
                    parts.append(line)
                    if line.endswith(";"):
                        statement = " ".join(parts)
                        parts = []
                        if not statement.startswith("- "):
                            raise Unreadable(f"{path}: unreadable {section} statement '{statement[:60]}'")
                        handler(design, statement)
                    continue
                if line.startswith("#"):
                    continue
                words = line.split()
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in design.declared:
                        raise Unreadable(f"{path}: two {section} sections")
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{path}: unreadable '{line[:60]}'")
                    design.declared[section] = int(words[1])
                    handler = handlers[section]
                elif words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    design.die = " ".join(words[1:])
                elif words[:2] == ["END", "DESIGN"]:
                    design.ended = True
                    break
                else:
                    design.other.append(" ".join(words))
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: unreadable near '{line[:60]}' ({error})")
    if section is not None:
        raise Unreadable(f"{path}: no END {section} (cut short?)")
    for section in SECTIONS:
        if section not in design.declared:
            raise Unreadable(f"{path}: no {section} section")
        listed = len(getattr(design, section.lower()))
        if listed != design.declared[section]:
            raise Unreadable(f"{path}: {section} declares {design.declared[section]} and lists {listed}")
    if design.units is None:
        raise Unreadable(f"{path}: no UNITS")
    if design.die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not design.ended:
        raise Unreadable(f"{path}: no END DESIGN (cut short?)")
    return design


def add(table, name, value, section, design):
    if name in table:
        raise Unreadable(f"{design.path}: {section} lists {name} twice")
    table[name] = value


def component_statement(design, statement):
    words = statement[:-1].split()
    if len(words) < 3:
        raise Unreadable(f"{design.path}: unreadable component '{statement[:60]}'")
    place = None
    others = []
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENT:
            status = words[index + 1]
            if status == "UNPLACED":
                place = (status, None, None, None)
                index += 2
            else:
                if index + 6 >= len(words) or words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unreadable(f"{design.path}: unreadable place of component '{statement[:60]}'")
                place = (status, int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
        else:
            others.append(words[index])
            index += 1
    if place is None:
        raise Unreadable(f"{design.path}: component without a place '{statement[:60]}'")
    add(design.components, words[1], (words[2],) + place + (" ".join(others),), "COMPONENTS", design)


def pin_statement(design, statement):
    words = statement.split()
    add(design.pins, words[1], " ".join(words[2:]), "PINS", design)


def net_statement(design, statement):
    words = statement.split()
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end < index + 3:
            raise Unreadable(f"{design.path}: unreadable connection of net {words[1]}")
        connections.append((words[index + 1], words[index + 2]) + tuple(words[index + 3:end]))
        index = end + 1
    connections.sort()
    add(design.nets, words[1], (tuple(connections), " ".join(words[index:])), "NETS", design)


def specialnet_statement(design, statement):
    words = statement.split()
    add(design.specialnets, words[1], " ".join(words[2:]), "SPECIALNETS", design)


# checks


def read_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not names:
        raise Unreadable(f"{path}: no cell named")
    return set(names)


def kit_cell(master):
    """(function, drive, flavour) of a standard cell, None for any other master."""
    match = KIT_CELL.match(master)
    if not match:
        return None
    drive = DRIVE.match(match.group(1))
    function, size = (drive.group(1), drive.group(2)) if drive else (match.group(1), "")
    return function, size, match.group(2)


def physical(master):
    match = KIT_CELL.match(master)
    return bool(match) and match.group(1).startswith(PHYSICAL_ONLY)


def vt_share(design):
    flavours = Counter()
    for master, *_ in design.components.values():
        match = KIT_CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL_ONLY):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    return (100.0 * flavours["SL"] / total if total else None), total


def text_difference(first, second):
    """The first words where two texts part, for a report."""
    first_words, second_words = first.split(), second.split()
    index = 0
    while index < min(len(first_words), len(second_words)) and first_words[index] == second_words[index]:
        index += 1
    start = max(0, index - 4)
    return (" ".join(first_words[start:index + 8]) or "(nothing)", " ".join(second_words[start:index + 8]) or "(nothing)")


def show(names, describe, heading=None):
    if heading:
        print(heading)
    for name in sorted(names)[:EXAMPLES]:
        print(f"    {describe(name)}")
    if len(names) > EXAMPLES:
        print(f"    ... and {len(names) - EXAMPLES} more")


def compare_table(label, start, swapped, misses, noun):
    """Compare two name: text tables; report the names added or removed, and return those changed."""
    added = sorted(set(swapped) - set(start))
    removed = sorted(set(start) - set(swapped))
    changed = sorted(name for name in set(start) & set(swapped) if start[name] != swapped[name])
    print(f"{label}: {len(start)} in the start, {len(swapped)} swapped; added {len(added)}, removed {len(removed)}"
          + ("" if all(value is None for value in start.values()) else f", changed {len(changed)}"))
    if added or removed:
        show(added, lambda name: f"added {name}")
        show(removed, lambda name: f"removed {name}")
        misses.append(f"{len(added) + len(removed)} {noun} added or removed")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF the swap started from (the ECO's)")
    parser.add_argument("--swapped", required=True, help="DEF after the Vt swap")
    parser.add_argument("--banned", required=True, help="banned cells, one name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells and the macros")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share of logic instances, in percent")
    arguments = parser.parse_args()

    try:
        banned = read_list(arguments.banned)
        macros = {}
        for path in arguments.lef:
            read_lef(path, macros)
        start = read_def(arguments.start)
        swapped = read_def(arguments.swapped)
        if start.units != swapped.units:
            raise Unreadable(f"units {start.units} and {swapped.units}")
        undefined = Counter(master for design in (start, swapped)
                            for master, *_ in design.components.values() if master not in macros)
        if undefined:
            names = sorted(undefined)
            raise Unreadable(f"no LEF defines {len(names)} masters of the DEFs, such as "
                             + ", ".join(f"{master} ({undefined[master]} instances)" for master in names[:EXAMPLES]))
        if not start.components:
            raise Unreadable(f"{arguments.start}: no instance")
    except Unreadable as error:
        print(f"ERROR cannot compare: {error}")
        return 2

    misses = []

    # instances, places and other attributes
    compare_table("instances", dict.fromkeys(start.components), dict.fromkeys(swapped.components), misses, "instances")
    common = set(start.components) & set(swapped.components)
    moved = sorted(name for name in common if start.components[name][1:5] != swapped.components[name][1:5])
    place = lambda cell: f"{cell[1]} ( {cell[2]} {cell[3]} ) {cell[4]}" if cell[2] is not None else cell[1]
    print(f"  moved, turned or of another placement status: {len(moved)}")
    if moved:
        show(moved, lambda name: f"{name}: {place(start.components[name])}, now {place(swapped.components[name])}")
        misses.append(f"{len(moved)} instances moved, turned or of another placement status")
    attributes = sorted(name for name in common if start.components[name][5] != swapped.components[name][5])
    print(f"  other attributes changed: {len(attributes)}")
    if attributes:
        show(attributes, lambda name: f"{name}: '{start.components[name][5]}', now '{swapped.components[name][5]}'")
        misses.append(f"{len(attributes)} instances with other attributes changed")

    # masters
    changed = sorted(name for name in common if start.components[name][0] != swapped.components[name][0])
    kinds = {kind: [] for kind in ("physical", "other", "function", "drive", "flavour")}
    directions = Counter()
    footprints = {}
    for name in changed:
        before, after = start.components[name][0], swapped.components[name][0]
        old, new = kit_cell(before), kit_cell(after)
        if physical(before) or physical(after):
            kinds["physical"].append(name)
        elif old is None or new is None:
            kinds["other"].append(name)
        elif old[0] != new[0]:
            kinds["function"].append(name)
        elif old[1] != new[1]:
            kinds["drive"].append(name)
        elif old[2] not in SWAP_FLAVOURS or new[2] not in SWAP_FLAVOURS:
            kinds["flavour"].append(name)
        else:
            directions[(old[2], new[2])] += 1
        pair = (before, after)
        if pair not in footprints:
            footprints[pair] = footprint_difference(macros[before], macros[after])
    swaps = sum(directions.values())
    print(f"masters changed: {len(changed)}, of which Vt swaps {swaps}")
    for direction in LEAKAGE_DIRECTIONS + tuple(sorted(set(directions) - set(LEAKAGE_DIRECTIONS))):
        note = "" if direction in LEAKAGE_DIRECTIONS else "  (allowed, not a leakage recovery direction)"
        if directions[direction] or direction in LEAKAGE_DIRECTIONS:
            print(f"  {direction[0]:>2s}->{direction[1]:2s} {directions[direction]:6d}{note}")
    masters = lambda name: f"{name}: {start.components[name][0]} -> {swapped.components[name][0]}"
    reasons = {
        "physical": "fill, decap or tap cells changed master",
        "other": "instances changed master outside the standard cells",
        "function": "instances changed function",
        "drive": "instances changed drive",
        "flavour": "instances swapped to or from a flavour outside L, R and SL",
    }
    for kind, names in kinds.items():
        if names:
            show(names, masters, f"  {reasons[kind]}: {len(names)}")
            misses.append(f"{len(names)} {reasons[kind]}")
    other_footprint = sorted(name for name in changed
                             if footprints[(start.components[name][0], swapped.components[name][0])])
    print(f"  footprint changed by the LEFs: {len(other_footprint)}")
    if other_footprint:
        show(other_footprint, lambda name: masters(name) + ": "
             + footprints[(start.components[name][0], swapped.components[name][0])])
        misses.append(f"{len(other_footprint)} instances changed footprint")

    # banned masters
    before = Counter(master for master, *_ in start.components.values() if master in banned)
    after = Counter(master for master, *_ in swapped.components.values() if master in banned)
    print(f"banned instances: {sum(before.values())} in the start, {sum(after.values())} swapped")
    if after:
        names = [name for name, cell in swapped.components.items() if cell[0] in banned]
        show(names, lambda name: f"{name}: {swapped.components[name][0]}")
        misses.append(f"{sum(after.values())} banned instances in the swapped design")

    # pins, die area, connections, routing, special nets, the rest
    pins = compare_table("pins", start.pins, swapped.pins, misses, "pins")
    if pins:
        show(pins, lambda name: f"{name}: '" + "', now '".join(text_difference(start.pins[name], swapped.pins[name])) + "'")
        misses.append(f"{len(pins)} pins changed")
    if start.die != swapped.die:
        print(f"die area {start.die}, now {swapped.die}")
        misses.append(f"die area {start.die} is now {swapped.die}")

    nets = compare_table("nets", start.nets, swapped.nets, misses, "nets")
    connections = sorted(name for name in nets if start.nets[name][0] != swapped.nets[name][0])
    routing = sorted(name for name in nets if start.nets[name][1] != swapped.nets[name][1])
    print(f"  connections changed: {len(connections)}")
    if connections:
        def connection_change(name):
            old, new = set(start.nets[name][0]), set(swapped.nets[name][0])
            return (f"{name}: lost " + (" ".join("(" + " ".join(pair) + ")" for pair in sorted(old - new)) or "nothing")
                    + ", gained " + (" ".join("(" + " ".join(pair) + ")" for pair in sorted(new - old)) or "nothing"))
        show(connections, connection_change)
        misses.append(f"{len(connections)} nets changed connections")
    print(f"  routing changed: {len(routing)}")
    if routing:
        show(routing, lambda name: f"{name}: '" + "', now '".join(text_difference(start.nets[name][1], swapped.nets[name][1])) + "'")
        misses.append(f"{len(routing)} nets changed routing")

    special = compare_table("special nets", start.specialnets, swapped.specialnets, misses, "special nets")
    if special:
        show(special, lambda name: f"{name}: '" + "', now '".join(
            text_difference(start.specialnets[name], swapped.specialnets[name])) + "'")
        misses.append(f"{len(special)} special nets changed wiring")

    if start.other != swapped.other:
        index = next((index for index, (old, new) in enumerate(zip(start.other, swapped.other)) if old != new),
                     min(len(start.other), len(swapped.other)))
        old = start.other[index] if index < len(start.other) else "(nothing)"
        new = swapped.other[index] if index < len(swapped.other) else "(nothing)"
        print(f"other sections (rows, tracks, vias, blockages, ...): {len(start.other)} lines in the start, "
              f"{len(swapped.other)} swapped, first difference:")
        print(f"    '{old[:100]}', now '{new[:100]}'")
        misses.append("other sections (rows, tracks, vias, blockages, ...) changed")
    else:
        print(f"other sections (rows, tracks, vias, blockages, ...): {len(start.other)} lines, the same")

    # SLVT share
    start_share, _ = vt_share(start)
    share, total = vt_share(swapped)
    if share is None:
        print(f"ERROR cannot compare: {arguments.swapped} holds no standard cell with logic")
        return 2
    print(f"SLVT share of {total} logic instances: {share:.1f}% swapped, "
          + (f"{start_share:.1f}%" if start_share is not None else "none") + f" in the start (limit {arguments.slvt_limit:g}%)")
    if share > arguments.slvt_limit:
        misses.append(f"SLVT share {share:.1f}% is over the limit of {arguments.slvt_limit:g}%")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
