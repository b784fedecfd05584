#!/usr/bin/env python3
"""Writes two damaged copies of a timing model for the model check: one arc moved, one port left out."""
import argparse
import os
import re
import sys

# the setup check of disp_valid[0] is moved 50 ps later than the model has it, far beyond the bound of 2 ps
MOVED_PORT = "disp_valid[0]"
MOVED_BY = 50.0
LEFT_OUT_PORT = "iss_valid[0]"


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("bad model: a group does not close")


def pin_group(text, port):
    found = [match.start() for match in re.finditer(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)]
    if len(found) != 1:
        raise SystemExit(f"bad model: {len(found)} pin groups of {port}, not one")
    return found[0], group_end(text, found[0])


def moved_arc(text):
    start, end = pin_group(text, MOVED_PORT)
    group = text[start:end]
    match = re.search(r"timing_type : setup_rising;", group)
    if not match:
        raise SystemExit(f"bad model: {MOVED_PORT} has no setup check")
    timing_start = group.rindex("timing()", 0, match.start())
    timing_end = group_end(group, timing_start)

    def move(values):
        numbers = [f"{float(number) - MOVED_BY:g}" for number in values.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    timing = re.sub(r'"([-0-9.,e]+)"', move, group[timing_start:timing_end])
    group = group[:timing_start] + timing + group[timing_end:]
    return text[:start] + group + text[end:]


def left_out_port(text):
    start, end = pin_group(text, LEFT_OUT_PORT)
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True, help="folder for moved_arc.lib and left_out_port.lib")
    arguments = parser.parse_args()
    with open(arguments.model) as file:
        text = file.read()
    os.makedirs(arguments.out, exist_ok=True)
    for name, damage in (("moved_arc", moved_arc), ("left_out_port", left_out_port)):
        with open(os.path.join(arguments.out, f"{name}.lib"), "w") as file:
            file.write(damage(text))
    print(f"moved_arc.lib: the setup check of {MOVED_PORT} {MOVED_BY:g} ps looser; "
          f"left_out_port.lib: no pin {LEFT_OUT_PORT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
