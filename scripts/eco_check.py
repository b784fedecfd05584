#!/usr/bin/env python3
"""Compare the DEF of an ECO with the DEF of the frozen design it started from.

The ECO may replace every instance of a banned cell, in place or moved, and put
a buffer on the output of a replaced instance. Beyond that, the instances that
were added, removed, resized or moved must stay within a share of the start's
instances. Filler and decap cells are taken out and put back by the ECO and
are not counted. No banned cell may remain, and no macro or pin may move.
Exit status 0 when every figure is met, 1 on a miss, 2 when an input cannot be
read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def statements(lines, section):
    """Statements of one DEF section, each as one string without its semicolon."""
    text = []
    for line in lines:
        if line.startswith("END " + section):
            if "".join(text).strip():
                raise Unreadable(f"unterminated statement at the end of {section}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            statement = " ".join(text).strip()
            text = []
            yield statement[:-1].strip()
    raise Unreadable(f"no END {section}")


def read_def(path, with_nets):
    design = {"components": {}, "pins": {}, "nets": {}, "units": None, "die": None}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    counts = {}
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = " ".join(words[1:])
            elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                section = words[0]
                counts[section] = int(words[1])
                for statement in statements(lines, section):
                    read_statement(design, section, statement, path)
    for section in ("COMPONENTS", "PINS") + (("NETS",) if with_nets else ()):
        if section not in counts:
            raise Unreadable(f"{path}: no {section} section")
        listed = len(design[section.lower()])
        if listed != counts[section]:
            raise Unreadable(f"{path}: {section} declares {counts[section]} and lists {listed}")
    if design["units"] is None:
        raise Unreadable(f"{path}: no UNITS")
    return design


def read_statement(design, section, statement, path):
    if not statement.startswith("- "):
        raise Unreadable(f"{path}: unreadable {section} statement '{statement[:60]}'")
    if section == "COMPONENTS":
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if len(words) < 3 or not place:
            raise Unreadable(f"{path}: component without a place '{statement[:60]}'")
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1),
            "origin": (int(place.group(2)), int(place.group(3))),
            "orient": place.group(4),
        }
    elif section == "PINS":
        name = statement.split()[1]
        design["pins"][name] = " ".join(statement.split()[2:])
    else:
        name = statement.split()[1]
        head = statement.split(" + ", 1)[0]
        design["nets"][name] = [pair for pair in CONNECTION.findall(head) if pair[0] != "PIN"]


def read_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not names:
        raise Unreadable(f"{path}: no cell named")
    return set(names)


def read_blocks(paths):
    blocks = set()
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", macro.group(2), re.M):
                blocks.add(macro.group(1))
    if not blocks:
        raise Unreadable("no LEF names a block (CLASS BLOCK)")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen design")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--banned", required=True, help="banned cells, one name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the macros")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest share of changed instances beyond the replacements, in percent")
    arguments = parser.parse_args()

    try:
        banned = read_list(arguments.banned)
        blocks = read_blocks(arguments.lef)
        start = read_def(arguments.start, with_nets=False)
        eco = read_def(arguments.eco, with_nets=True)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"ERROR cannot compare: {error}")
        return 2
    if start["units"] != eco["units"]:
        print(f"ERROR cannot compare: units {start['units']} and {eco['units']}")
        return 2

    misses = []
    start_cells = {name: cell for name, cell in start["components"].items() if not FILL_CELLS.match(cell["master"])}
    eco_cells = {name: cell for name, cell in eco["components"].items() if not FILL_CELLS.match(cell["master"])}
    if not start_cells or not eco_cells:
        print("ERROR cannot compare: a DEF holds no instance")
        return 2

    # banned cells
    before = Counter(cell["master"] for cell in start_cells.values() if cell["master"] in banned)
    after = Counter(cell["master"] for cell in eco_cells.values() if cell["master"] in banned)
    print(f"banned instances: {sum(before.values())} in the start, {sum(after.values())} in the ECO")
    for master in sorted(set(before) | set(after)):
        print(f"  {master:24s} {before[master]:5d} {after[master]:5d}")
    if after:
        misses.append(f"{sum(after.values())} banned instances remain")

    # macros
    start_macros = {name: cell for name, cell in start_cells.items() if cell["master"] in blocks}
    if not start_macros:
        print("ERROR cannot compare: the start holds no macro")
        return 2
    moved_macros = []
    for name, cell in sorted(start_macros.items()):
        other = eco_cells.get(name)
        if other is None or (other["master"], other["origin"], other["orient"]) != (cell["master"], cell["origin"], cell["orient"]):
            moved_macros.append(name)
            where = "missing" if other is None else f"{other['master']} at {other['origin']} {other['orient']}"
            print(f"  macro {name}: {cell['master']} at {cell['origin']} {cell['orient']}, now {where}")
    added_macros = sorted(name for name, cell in eco_cells.items() if cell["master"] in blocks and name not in start_macros)
    print(f"macros: {len(start_macros)}, moved or changed {len(moved_macros)}, added {len(added_macros)}")
    if moved_macros or added_macros:
        misses.append(f"{len(moved_macros) + len(added_macros)} macros moved, changed or added")

    # pins
    changed_pins = sorted(name for name in set(start["pins"]) | set(eco["pins"]) if start["pins"].get(name) != eco["pins"].get(name))
    for name in changed_pins[:10]:
        print(f"  pin {name}: {start['pins'].get(name, 'missing')}")
        print(f"  {' ' * (len(name) + 4)} now {eco['pins'].get(name, 'missing')}")
    print(f"pins: {len(start['pins'])}, moved or changed {len(changed_pins)}")
    if changed_pins:
        misses.append(f"{len(changed_pins)} pins moved or changed")
    if start["die"] != eco["die"]:
        misses.append(f"die area {start['die']} is now {eco['die']}")

    # replacements: each banned instance of the start, and a buffer that drives its output's loads
    replaced = {name for name, cell in start_cells.items() if cell["master"] in banned}
    nets_of = defaultdict(list)
    for net, pairs in eco["nets"].items():
        for instance, _ in pairs:
            nets_of[instance].append(net)
    added = set(eco_cells) - set(start_cells)
    replacement_buffers = set()
    for name in added:
        for net in nets_of[name]:
            pairs = eco["nets"][net]
            if (name, "A") in pairs and any(instance in replaced and pin == "Y" for instance, pin in pairs):
                replacement_buffers.add(name)
    removed = set(start_cells) - set(eco_cells)
    resized = {name for name in set(start_cells) & set(eco_cells) if start_cells[name]["master"] != eco_cells[name]["master"]}
    moved = {name for name in set(start_cells) & set(eco_cells)
             if (start_cells[name]["origin"], start_cells[name]["orient"]) != (eco_cells[name]["origin"], eco_cells[name]["orient"])}
    changed = {
        "added": added - replacement_buffers,
        "removed": removed - replaced,
        "resized": resized - replaced,
        "moved": moved - replaced,
    }
    total = set().union(*changed.values())
    share = 100.0 * len(total) / len(start_cells)
    print(f"instances: {len(start_cells)} in the start, {len(eco_cells)} in the ECO, fill and decap aside")
    print(f"replacements: {len(replaced)} banned instances, {len(replacement_buffers)} buffers on their outputs")
    for kind, names in changed.items():
        print(f"  {kind:8s} {len(names):6d}")
    print(f"changed beyond the replacements: {len(total)} instances, {share:.2f}% (limit {arguments.limit:.2f}%)")
    if share > arguments.limit:
        misses.append(f"{share:.2f}% of instances changed beyond the replacements")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
