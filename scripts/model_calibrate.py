#!/usr/bin/env python3
"""Tightens a timing model's input setup checks to the flat setup requirement at the SDC's driving cell and load."""
import argparse
import csv
import re
import sys

DESCRIPTION = """\
The model's setup checks at an input are written with an ideal ramp at the port, while at the top a driving cell
drives the port through the routed net: at long input wires the ramp reaches the registers earlier than the
driver's waveform does, and the model's setup requirement is later than the flat one. The rows of
scripts/model_check.py compare, from a run at the SDC's own driving cell and load with the model to be
corrected, give each input's setup requirement flat and through the model. Where the model's is later
(optimistic), every setup constraint table of that pin, rise and fall, for each related clock, is raised by the
difference, so that the model's requirement at that boundary is the flat one. A check is never loosened: a pin
whose model requirement is earlier than the flat one keeps its tables, since a shift taken from the worst edge
could make the other edge optimistic.

Exit status 0 when every correction was made, 2 when a file cannot be read, the rows are not of the SDC's
boundary, a corrected port has no pin group or no setup check, or a table cannot be parsed.
"""


class CalibrateError(Exception):
    pass


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CalibrateError("a group does not close")


def shift_values(block, shift, where):
    """Adds shift to every number of each values(...) statement in block."""
    def one(match):
        numbers = match.group(1)
        try:
            rows = [[float(value) + shift for value in row.split(",")] for row in re.findall(r'"([^"]+)"', numbers)]
        except ValueError as error:
            raise CalibrateError(f"{where}: a table value cannot be read ({error})")
        if not rows:
            raise CalibrateError(f"{where}: an empty table")
        text = ",\\\n ".join('"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in rows)
        return f"values({text});"
    shifted, count = re.subn(r"values\s*\(((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\)\s*;", one, block)
    return shifted, count


def calibrate(model, port, shift):
    matches = [match.start() for match in re.finditer(r'^\s*pin\("' + re.escape(port) + r'"\)\s*\{', model, re.M)]
    if len(matches) != 1:
        raise CalibrateError(f"the model has {len(matches)} pin groups of {port}, not one")
    start = model.index("pin(", matches[0])
    end = group_end(model, start)
    pin = model[start:end]
    out = []
    position = 0
    groups = 0
    tables = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        if match.start() < position:
            continue
        group_start = match.start()
        group_stop = group_end(pin, group_start)
        group = pin[group_start:group_stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if kind and kind.group(1) in ("setup_rising", "setup_falling"):
            shifted, count = shift_values(group, shift, f"{port} {kind.group(1)}")
            if count == 0:
                raise CalibrateError(f"{port} {kind.group(1)}: no table")
            groups += 1
            tables += count
            group = shifted
        out.append(pin[position:group_start])
        out.append(group)
        position = group_stop
    out.append(pin[position:])
    if groups == 0:
        raise CalibrateError(f"{port} has no setup check in the model")
    return model[:start] + "".join(out) + model[end:], tables


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="the timing model to correct")
    parser.add_argument("--rows", required=True, help="the compare's rows of this model at the SDC's boundary")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.model) as file:
            model = file.read()
        with open(arguments.rows) as file:
            rows = list(csv.DictReader(file))
        if not rows:
            raise CalibrateError(f"{arguments.rows} holds no row")
        boundaries = {row.get("boundary") for row in rows}
        if boundaries != {"sdc"}:
            raise CalibrateError(f"{arguments.rows} holds the boundaries {sorted(map(str, boundaries))}, not sdc")
        shifts = {}
        for row in rows:
            if row.get("figure") != "setup_requirement":
                continue
            try:
                optimism = float(row["optimism_ps"])
            except (KeyError, ValueError) as error:
                raise CalibrateError(f"{row.get('port')}: the optimism cannot be read ({error})")
            if optimism != optimism:
                raise CalibrateError(f"{row.get('port')}: the setup requirement was not compared")
            if optimism > 0.0:
                shifts[row["port"]] = optimism
        if not any(row.get("figure") == "setup_requirement" for row in rows):
            raise CalibrateError(f"{arguments.rows} holds no setup requirement")
        tables = 0
        for port in sorted(shifts):
            model, count = calibrate(model, port, shifts[port])
            tables += count
        with open(arguments.out, "w") as file:
            file.write(model)
    except (OSError, ValueError, CalibrateError) as error:
        print(f"model calibrate: ERROR {error}")
        return 2
    largest = max(shifts.items(), key=lambda item: item[1]) if shifts else ("none", 0.0)
    print(f"model calibrate: setup checks of {len(shifts)} inputs raised ({tables} tables), "
          f"at most {largest[1]:.2f} ps ({largest[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
