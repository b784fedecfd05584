#!/usr/bin/env python3
"""Write copies of the ECO's DEF, each with one fault that the ECO check must catch.

macro_moved.def     the first macro one site to the right
pin_moved.def       the first signal pin 0.144 um to the right
banned_cell.def     one replaced instance given its banned cell again
cells_moved.def     6% of the standard cells one row up
truncated.def       the file cut in the middle of its components
"""

import argparse
import os
import re

SITE_UM = 0.054
ROW_UM = 0.27
PIN_STEP_UM = 0.144


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("bad DEF: no COMPONENTS section")
    return section


def shift_component(statement, dx, dy):
    place = re.compile(r"(\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    moved, count = place.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", statement)
    if count != 1:
        raise SystemExit(f"bad DEF: no place in '{statement[:60]}'")
    return moved


def rewrite_statements(text, chooser):
    section = components(text)
    statements = section.group(1).split(";\n")
    body = ";\n".join(chooser(statements))
    return text[:section.start(1)] + body + text[section.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--banned", required=True, help="banned cells, one name a line")
    parser.add_argument("--macro", default="fakeregfile_32x46", help="master of the macro to move")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    with open(arguments.banned) as handle:
        banned = [line.strip() for line in handle if line.strip()]
    os.makedirs(arguments.out, exist_ok=True)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("bad DEF: no UNITS")
    site, row, pin_step = (round(float(units.group(1)) * size) for size in (SITE_UM, ROW_UM, PIN_STEP_UM))

    def write(name, content):
        path = os.path.join(arguments.out, name)
        with open(path, "w") as handle:
            handle.write(content)
        print(f"wrote {path}")

    def move_macro(statements):
        for index, statement in enumerate(statements):
            if re.match(r"\s*- \S+ " + re.escape(arguments.macro) + r"\b", statement):
                statements[index] = shift_component(statement, site, 0)
                return statements
        raise SystemExit(f"bad DEF: no {arguments.macro}")

    write("macro_moved.def", rewrite_statements(text, move_macro))

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        raise SystemExit("bad DEF: no PINS section")
    pin = re.search(r"\+ USE SIGNAL[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins.group(1))
    if not pin:
        raise SystemExit("bad DEF: no placed signal pin")
    start, end = pins.start(1) + pin.start(1), pins.start(1) + pin.end(1)
    write("pin_moved.def", text[:start] + str(int(pin.group(1)) + pin_step) + text[end:])

    def restore_banned(statements):
        for cell in banned:
            family = re.match(r"^(\w+?)x1_ASAP7_75t_(\w+)$", cell)
            if not family:
                continue
            replacement = re.compile(r"(\s*- \S+ )(" + family.group(1) + r"(?:xp5|x2)_ASAP7_75t_" + family.group(2) + r")\b")
            for index, statement in enumerate(statements):
                match = replacement.match(statement)
                if match:
                    statements[index] = statement[:match.start(2)] + cell + statement[match.end(2):]
                    return statements
        raise SystemExit("bad DEF: no replacement of a banned cell")

    write("banned_cell.def", rewrite_statements(text, restore_banned))

    def move_many(statements):
        cells = [index for index, statement in enumerate(statements)
                 if re.match(r"\s*- \S+ \S+_ASAP7_75t_\w+ .*\+ PLACED", statement, re.S)
                 and not re.match(r"\s*- \S+ (FILLER|DECAP|TAPCELL)", statement)]
        for index in cells[: int(0.06 * len(cells)) + 1]:
            statements[index] = shift_component(statements[index], 0, row)
        return statements

    write("cells_moved.def", rewrite_statements(text, move_many))

    section = components(text)
    write("truncated.def", text[: (section.start(1) + section.end(1)) // 2])


if __name__ == "__main__":
    main()
