#!/usr/bin/env python3
"""Write copies of a Vt-swapped DEF, each with one fault that the swap check must catch.

drive_changed.def     one swapped instance given the nearest other drive of its
                      function (AO32x1_ASAP7_75t_L -> AO32x2_ASAP7_75t_L)
banned_cell.def       one instance given a banned master again, of its own
                      function and flavour (AOI21xp5_ASAP7_75t_R -> AOI21x1_ASAP7_75t_R)
cell_moved.def        one swapped instance one site (0.054 um) to the right
wire_changed.def      the first point of the first routed net's wire 0.036 um to the right
function_changed.def  one swapped instance given another function of the same
                      size, flavour and pin names (AND2x2 -> OR2x2)
truncated.def         the file cut in the middle of its components

The swapped instances are those whose master differs from the start's; when
none does, the first logic instances are taken.
"""

import argparse
import os
import re

SITE_UM = 0.054
WIRE_STEP_UM = 0.036
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
DRIVE = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?[A-Za-z]*)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def section(text, name):
    """Start and end of the body of a DEF section (the lines between its head and END)."""
    head = re.search(r"^" + name + r" \d+ ;\n", text, re.M)
    if not head:
        raise SystemExit(f"bad DEF: no {name} section")
    end = text.find("\nEND " + name + "\n", head.end())
    if end < 0:
        raise SystemExit(f"bad DEF: no END {name}")
    return head.end(), end + 1


def masters(text):
    """Instance name: master, in the order of COMPONENTS."""
    start, end = section(text, "COMPONENTS")
    cells = {}
    for statement in text[start:end].split(";\n"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    return cells


def kit_cell(master):
    """(function, drive, flavour) of a logic standard cell, None for any other master."""
    match = KIT_CELL.match(master)
    if not match or match.group(1).startswith(PHYSICAL_ONLY):
        return None
    drive = DRIVE.match(match.group(1))
    if not drive:
        return None
    return drive.group(1), drive.group(2), match.group(2)


def read_lefs(paths):
    """Master: (size, pin names) of every MACRO in the LEFs."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
            pins = frozenset(re.findall(r"^\s*PIN\s+(\S+)", macro.group(2), re.M))
            if size:
                cells[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), pins)
    if not cells:
        raise SystemExit("bad LEF: no MACRO")
    return cells


def set_master(text, name, old, new):
    """The DEF text with the master of one instance changed."""
    start, end = section(text, "COMPONENTS")
    statement = f"- {name} {old} "
    index = text.find(statement, start, end)
    if index < 0:
        raise SystemExit(f"bad DEF: no '{statement}'")
    index += len(f"- {name} ")
    return text[:index] + new + text[index + len(old):]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF the swap started from (the ECO's)")
    parser.add_argument("--def", dest="def_file", required=True, help="the swapped DEF")
    parser.add_argument("--banned", required=True, help="banned cells, one name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    with open(arguments.start) as handle:
        start_cells = masters(handle.read())
    with open(arguments.banned) as handle:
        banned = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    lef = read_lefs(arguments.lef)
    os.makedirs(arguments.out, exist_ok=True)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("bad DEF: no UNITS")
    site, wire_step = (round(float(units.group(1)) * size) for size in (SITE_UM, WIRE_STEP_UM))

    cells = masters(text)
    logic = [name for name, master in cells.items() if kit_cell(master) and master in lef]
    swapped = [name for name in logic if start_cells.get(name, cells[name]) != cells[name]]
    print(f"{len(swapped)} swapped instances of {len(logic)} logic instances")
    if not swapped:
        print("no instance is swapped: the logic instances are taken instead")
        swapped = logic

    def write(name, content):
        path = os.path.join(arguments.out, name)
        with open(path, "w") as handle:
            handle.write(content)
        print(f"wrote {path}")

    def alternative(name, same_function):
        """Another master for an instance: of the same flavour, pin names and, for another
        function, the same size; not banned."""
        master = cells[name]
        function, drive, flavour = kit_cell(master)
        size, pins = lef[master]
        candidates = []
        for other in lef:
            cell = kit_cell(other)
            if not cell or other in banned or cell[2] != flavour or lef[other][1] != pins:
                continue
            if same_function and cell[0] == function and cell[1] != drive:
                candidates.append((abs(lef[other][0][0] - size[0]), other))
            if not same_function and cell[0] != function and lef[other][0] == size:
                candidates.append((0, other))
        return min(candidates)[1] if candidates else None

    def change_master(case, same_function):
        for name in swapped:
            other = alternative(name, same_function)
            if other:
                print(f"{case}: {name} {start_cells.get(name)} -> {cells[name]} -> {other}")
                return set_master(text, name, cells[name], other)
        raise SystemExit(f"bad DEF: no instance for {case}")

    write("drive_changed.def", change_master("drive_changed", True))

    def restore_banned():
        for cell in banned:
            family = kit_cell(cell)
            if not family:
                continue
            for name in logic:
                own = kit_cell(cells[name])
                if own[0] == family[0] and own[2] == family[2] and cells[name] not in banned:
                    print(f"banned_cell: {name} {cells[name]} -> {cell}")
                    return set_master(text, name, cells[name], cell)
        raise SystemExit("bad DEF: no instance of a banned cell's function and flavour")

    write("banned_cell.def", restore_banned())

    def move_cell():
        start, end = section(text, "COMPONENTS")
        place = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)")
        for name in swapped:
            index = text.find(f"- {name} {cells[name]} ", start, end)
            match = place.search(text, index, text.find(";", index))
            if match:
                print(f"cell_moved: {name} from x {match.group(1)} to {int(match.group(1)) + site}")
                return text[:match.start(1)] + str(int(match.group(1)) + site) + text[match.end(1):]
        raise SystemExit("bad DEF: no placed instance to move")

    write("cell_moved.def", move_cell())

    def move_wire():
        start, end = section(text, "NETS")
        point = re.compile(r"\+ ROUTED \S+ \( (-?\d+) (-?\d+) \)")
        match = point.search(text, start, end)
        if not match:
            raise SystemExit("bad DEF: no routed net")
        head = text.rfind(";\n", start, match.start())
        net = text[start if head < 0 else head + 2:match.start()].split()[1]
        print(f"wire_changed: net {net}, x {match.group(1)} to {int(match.group(1)) + wire_step}")
        return text[:match.start(1)] + str(int(match.group(1)) + wire_step) + text[match.end(1):]

    write("wire_changed.def", move_wire())

    write("function_changed.def", change_master("function_changed", False))

    start, end = section(text, "COMPONENTS")
    write("truncated.def", text[: (start + end) // 2])


if __name__ == "__main__":
    main()
