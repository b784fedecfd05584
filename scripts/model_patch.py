#!/usr/bin/env python3
"""Corrects the block's timing model: reset checks from an ideal-clock model, and each input's early capacitance."""
import argparse
import gzip
import re
import sys

DESCRIPTION = """\
Reset checks: the block's timing model folds each clock's insertion delay into the checks of its input ports.
The SDC bounds the asynchronous resets with set_max_delay -ignore_clock_latency, which leaves that insertion
delay out, so their checks are taken from a model of the same session written with ideal clocks. Each named
port's pin group replaces the one of the model, and the table templates that it uses come along under a
prefixed name.

Early capacitance (--drives): the model gives an input one lumped capacitance, its wire's and pins' together,
into which a driver is slower than into the routed net, whose resistance shields part of it. The timer takes a
pin's early load from the low end of its capacitance range. For each input with an early path, the low end of
its rise and fall range becomes the lumped load, less the port's own load of the SDC, into which the SDC's
driving cell is as early as into the routed net. The driver's delay into a lumped load is read from its Liberty
table at the SDC's input transition of 0, less its delay into no load, as the timer counts a driving cell, and
scaled by the SDC's early derate. A range whose low end would rise is left as it is.

Exit status 0 when every correction was made, 2 when a file cannot be read, a port is missing from either model,
a table template cannot be found, or a drive delay cannot be matched.
"""


class PatchError(Exception):
    pass


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise PatchError("a group does not close")


def pin_group(text, port, what):
    matches = [match.start() for match in re.finditer(r'^\s*pin\("' + re.escape(port) + r'"\)\s*\{', text, re.M)]
    if len(matches) != 1:
        raise PatchError(f"{what} has {len(matches)} pin groups of {port}, not one")
    start = text.index("pin(", matches[0])
    return start, group_end(text, start)


def templates(text):
    found = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.M):
        start = text.index("lu_table_template", match.start())
        found[match.group(1)] = (start, group_end(text, start))
    return found


def read_tables(path, cell):
    """Rise and fall delay tables of the driving cell's only arc: input transitions, loads and values."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise PatchError(f"{path} has no cell {cell}")
    body = text[match.start():group_end(text, match.start())]
    tables = {}
    for edge in ("rise", "fall"):
        found = re.findall(r"cell_" + edge + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                           r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]*)\);", body)
        if len(found) != 1:
            raise PatchError(f"{cell} in {path} has {len(found)} cell_{edge} tables, not one")
        slews = [float(value) for value in found[0][0].split(",")]
        loads = [float(value) for value in found[0][1].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found[0][2])]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise PatchError(f"{cell} in {path}: the cell_{edge} table does not match its indices")
        tables[edge] = (slews, loads, rows)
    return tables


def interpolate(points, values, x):
    """Linear in the nearest two points, extrapolated beyond the ends, as the timer does."""
    index = 1
    while index < len(points) - 1 and x > points[index]:
        index += 1
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def drive_delay(table, load):
    """The timer's delay of a driving cell at an input transition of 0 into a lumped load, less that into none."""
    slews, loads, rows = table
    at_zero_slew = [interpolate(slews, [row[column] for row in rows], 0.0) for column in range(len(loads))]
    return interpolate(loads, at_zero_slew, load) - interpolate(loads, at_zero_slew, 0.0)


def matching_load(table, delay):
    low, high = 0.0, 1000.0
    if not drive_delay(table, low) <= delay <= drive_delay(table, high):
        raise PatchError(f"no lumped load gives a drive delay of {delay:.3f} ps")
    for _ in range(60):
        middle = (low + high) / 2.0
        if drive_delay(table, middle) < delay:
            low = middle
        else:
            high = middle
    return (low + high) / 2.0


def read_sdc_boundary(path):
    with open(path) as file:
        text = file.read()
    early = re.findall(r"^set_timing_derate -early ([0-9.]+)\s*$", text, re.M)
    if len(early) != 1:
        raise PatchError(f"{path}: {len(early)} global early derates, not one")
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]", text, re.M)}
    for line in re.findall(r"^set_driving_cell .*$", text, re.M):
        if not re.search(r"-input_transition_rise 0\.0+ -input_transition_fall 0\.0+ ", line):
            raise PatchError(f"{path}: a driving cell with an input transition: {line}")
    return float(early[0]), loads


def early_capacitance(model, drives_path, sdc_path):
    early_derate, loads = read_sdc_boundary(sdc_path)
    with open(drives_path) as file:
        lines = [line.split() for line in file if line.strip()]
    if not lines or len(lines[0]) != 3 or lines[0][0] != "driver":
        raise PatchError(f"{drives_path} does not start with its driver")
    tables = read_tables(lines[0][2], lines[0][1])
    changed = 0
    largest = (0.0, "")
    for fields in lines[1:]:
        if len(fields) != 3:
            raise PatchError(f"{drives_path}: cannot read {' '.join(fields)!r}")
        port = fields[0]
        if port not in loads:
            raise PatchError(f"{sdc_path} sets no load at {port}")
        start, end = pin_group(model, port, "the model")
        group = model[start:end]
        for edge, value in zip(("rise", "fall"), fields[1:]):
            if value == "-":
                continue
            target = matching_load(tables[edge], float(value) / early_derate) - loads[port]
            match = re.search(edge + r"_capacitance_range \(([0-9.]+), ([0-9.]+)\)", group)
            if not match:
                raise PatchError(f"the model's pin {port} has no {edge} capacitance range")
            low, high = float(match.group(1)), float(match.group(2))
            if target >= low:
                continue
            target = max(target, 0.0)
            group = group[:match.start()] + f"{edge}_capacitance_range ({target:.6f}, {high:.6f})" + \
                group[match.end():]
            changed += 1
            if low - target > largest[0]:
                largest = (low - target, f"{port} {edge}")
        model = model[:start] + group + model[end:]
    return model, changed, largest


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="the block's timing model")
    parser.add_argument("--ideal", required=True, help="the model of the same session with ideal clocks")
    parser.add_argument("--ports", required=True, help="file with one port a line")
    parser.add_argument("--drives", help="each input's early drive delay into the routed net, and the driver")
    parser.add_argument("--sdc", help="the standalone SDC of the model's mode, with --drives")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.model) as file:
            model = file.read()
        with open(arguments.ideal) as file:
            ideal = file.read()
        with open(arguments.ports) as file:
            ports = [line.strip() for line in file if line.strip()]
        if not ports:
            raise PatchError(f"{arguments.ports} names no port")
        ideal_templates = templates(ideal)
        model_templates = templates(model)
        if not model_templates:
            raise PatchError(f"{arguments.model} has no table template")
        wanted = set()
        for port in ports:
            start, end = pin_group(ideal, port, arguments.ideal)
            group = ideal[start:end]
            for name in set(re.findall(r"\((template_\d+)\)", group)):
                if name not in ideal_templates:
                    raise PatchError(f"{arguments.ideal}: {port} uses the undefined template {name}")
                wanted.add(name)
            group = re.sub(r"\((template_\d+)\)", r"(ideal_\1)", group)
            start, end = pin_group(model, port, arguments.model)
            model = model[:start] + group + model[end:]
        added = []
        for name in sorted(wanted, key=lambda name: int(name.split("_")[1])):
            start, end = ideal_templates[name]
            added.append(re.sub(r"^lu_table_template\(" + name + r"\)", f"lu_table_template(ideal_{name})",
                                ideal[start:end]))
        last = max(end for _, end in model_templates.values())
        model = model[:last] + "".join("\n  " + text for text in added) + model[last:]
        corrected = ""
        if arguments.drives:
            if not arguments.sdc:
                raise PatchError("--drives wants --sdc")
            model, changed, largest = early_capacitance(model, arguments.drives, arguments.sdc)
            corrected = f"; {changed} early capacitances lowered, at most {largest[0]:.2f} fF ({largest[1]})"
        with open(arguments.out, "w") as file:
            file.write(model)
    except (OSError, ValueError, PatchError) as error:
        print(f"model patch: ERROR {error}")
        return 2
    print(f"model patch: {', '.join(ports)} from the ideal-clock model, {len(added)} table templates{corrected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
