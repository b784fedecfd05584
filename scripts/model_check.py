#!/usr/bin/env python3
"""Compares the block's port timing through its Liberty model with the flat timing of the layout."""
import argparse
import csv
import json
import math
import os
import re
import sys

DESCRIPTION = """\
Compares the port timing of the block through its Liberty model with the flat timing of the hand-off netlist,
as timed by flow/handoff/model_check.tcl in one mode, at one corner and one boundary.

Subcommands:
  top      writes the small top that holds one instance of the block as its model, with the block's ports
  compare  compares one run's ways and writes its rows
  summary  gathers the rows of every run into one table and gives the verdict

Figures compared for every port, in ps:
  setup_requirement  input, latest arrival at the port that meets setup (the port's arrival plus its setup
                     slack); on both sides the SDC's driving cell drives the port, into the routed net flat and
                     into the model's lumped pin load, so the port's transition and so the check read from the
                     model's table differ with that load
  hold_requirement   input, earliest arrival at the port that meets hold (the port's arrival less its hold slack)
  late_output        output, late arrival at the port from the clock's edge (clock-to-output into the load)
  early_output       output, early arrival at the port
  setup_slack, hold_slack
                     worst slack of the port, with the SDC's driving cell into the model's lumped pin load
  through            input to output, delay of each path from an input port to an output port
  insertion          each clock's earliest and latest arrival at a register clock pin inside the block
On both sides the CRPR between a register's clock pin that a port delay counts from (-reference_pin) and the
block's own registers is taken out, since the top's registers share no clock path with the block's: the top
of the model gets the same delays counted from the clock's edge.

Sense: a figure is optimistic when the model lets the top pass what the flat timing fails: a later setup or
an earlier hold requirement, an earlier late or a later early output, a larger slack, a smaller late or larger
early insertion, a shorter late path through. Bounds: optimism at most --optimism ps, pessimism at most the
larger of --pessimism ps and --share of the mode's period.

Variation: the model's delay arcs carry no derate and its checks carry the block's, and the top derates the
model's delay arcs like any cell's. The timer applies the SDC's derate to the clock-to-output arcs; it does
not apply it to the clock tree arcs, which it reports as internal latency, so the compare scales the model's
internal latency by --late-derate and --early-derate as the top does.

The mode's period (of --clock) and the derates are read from the standalone SDC of the mode.

A figure beyond a bound, and a port with a path on one side and none on the other, fail: exit 1. The summary
passes a figure beyond a bound only where an entry of --listed, a miss listed as a timing_model row of
signoff/pending, names its mode, corner, boundary, figure, sense and port and its size keeps that entry's limit;
it prints every figure it did not pass and how many each entry passed. A port or a
report missing from either side, a report that does not parse, or a figure that cannot be formed is an error:
exit 2.
"""

FIGURES = ("setup_requirement", "hold_requirement", "late_output", "early_output", "setup_slack", "hold_slack",
           "through", "insertion_early", "insertion_late")


class CheckError(Exception):
    pass


def picoseconds(value, what):
    if not isinstance(value, (int, float)) or math.isnan(value):
        raise CheckError(f"{what}: not a number: {value!r}")
    return value * 1e12


def read_reports(folder):
    path = os.path.join(folder, "ports.jsonl")
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    reports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            try:
                entry = json.loads(line)
                key = (entry["port"], entry["direction"], entry["delay"])
                checks = entry["report"]["checks"]
            except (ValueError, KeyError, TypeError) as error:
                raise CheckError(f"{path}:{number}: cannot read the report ({error})")
            if key in reports:
                raise CheckError(f"{path}:{number}: {key[0]} {key[2]} reported twice")
            reports[key] = checks
    if not reports:
        raise CheckError(f"{path} holds no report")
    return reports


def read_latency(folder, pins_wanted):
    """Each clock's latency by edge, and in a model run each clock pin's arrival by edge."""
    path = os.path.join(folder, "latency.txt")
    if not os.path.isfile(path):
        raise CheckError(f"no latency report {path}")
    latency = {}
    clock = edge = None
    with open(path) as file:
        for line in file:
            match = re.match(r"^clock (\S+)$", line.strip())
            if match:
                clock, edge = match.group(1), None
                continue
            match = re.match(r"^(rise|fall) -> (rise|fall)$", line.strip())
            if match:
                edge = match.group(1)
                continue
            match = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$", line)
            if match:
                if clock is None or edge is None:
                    raise CheckError(f"{path}: a latency outside a clock and edge")
                latency[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
    if not latency:
        raise CheckError(f"{path} holds no latency")
    pins = {}
    if pins_wanted:
        path = os.path.join(folder, "clock_pins.txt")
        if not os.path.isfile(path):
            raise CheckError(f"no clock pin arrivals {path}")
        with open(path) as file:
            for line in file:
                fields = line.split()
                try:
                    pins[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: cannot read {line.strip()!r}")
    return latency, pins


def read_sdc(path, clock):
    """The period of the clock and the global late and early derates of a standalone SDC."""
    if not os.path.isfile(path):
        raise CheckError(f"no SDC {path}")
    with open(path) as file:
        text = file.read()
    periods = re.findall(r"^create_clock -name " + re.escape(clock) + r" -period ([0-9.]+) ", text, re.M)
    late = re.findall(r"^set_timing_derate -late ([0-9.]+)\s*$", text, re.M)
    early = re.findall(r"^set_timing_derate -early ([0-9.]+)\s*$", text, re.M)
    if len(periods) != 1 or len(late) != 1 or len(early) != 1:
        raise CheckError(f"{path}: {len(periods)} periods of {clock}, {len(late)} late and {len(early)} early "
                         f"global derates, not one each")
    return float(periods[0]), float(late[0]), float(early[0])


def port_figures(key, checks):
    """The figures of one port and path type, or None where it has no path."""
    port, direction, delay = key
    if not checks:
        return None
    # a path that a path delay exception ends at an internal pin with no timing check (where case analysis stops
    # it) has no counterpart in a model; the worst of the rest
    try:
        checks = [check for check in checks if not (check["path_group"] == "path delay" and
                                                    "/" in check["endpoint"] and check["margin"] == 0.0)]
        if not checks:
            return None
        check = min(checks, key=lambda check: check["slack"])
    except (KeyError, TypeError) as error:
        raise CheckError(f"{port} {delay}: a path lacks its slack ({error})")
    try:
        slack = picoseconds(check["slack"], f"{port} {delay} slack")
        crpr = picoseconds(check.get("crpr", 0.0), f"{port} {delay} crpr")
        arrival = picoseconds(check["data_arrival_time"], f"{port} {delay} arrival")
        points = check["source_path"]
        start = points[0]["pin"] if points else None
        start_arrival = picoseconds(points[0]["arrival"], f"{port} {delay} port arrival") if points else None
    except (KeyError, TypeError) as error:
        raise CheckError(f"{port} {delay}: the report lacks {error}")
    # the required time holds the CRPR credit on both path types: take it out
    slack = slack - crpr if delay == "max" else slack + crpr
    figures = {}
    if direction == "input":
        if start != port:
            raise CheckError(f"{port} {delay}: the worst path starts at {start}, not at the port")
        if delay == "max":
            figures["setup_requirement"] = start_arrival + slack
            figures["setup_slack"] = slack
        else:
            figures["hold_requirement"] = start_arrival - slack
            figures["hold_slack"] = slack
        figures["path"] = check.get("endpoint", "")
    else:
        if check.get("endpoint") != port:
            raise CheckError(f"{port} {delay}: the worst path ends at {check.get('endpoint')}, not at the port")
        if delay == "max":
            figures["late_output"] = arrival
            figures["setup_slack"] = slack
        else:
            figures["early_output"] = arrival
            figures["hold_slack"] = slack
        figures["path"] = check.get("startpoint", "")
    return figures


# sense of each figure: +1 where a larger figure in the model is optimistic, -1 where a smaller one is
SENSE = {"setup_requirement": +1, "hold_requirement": -1, "late_output": -1, "early_output": +1,
         "setup_slack": +1, "hold_slack": +1, "through": -1, "insertion_early": +1, "insertion_late": -1}


def through_paths(checks, what):
    paths = {}
    for check in checks:
        try:
            key = (check["startpoint"], check["endpoint"].replace("u_isq/", ""))
            paths[key] = picoseconds(check["data_arrival_time"], f"{what} through path") - \
                picoseconds(check["source_path"][0]["arrival"], f"{what} through path start")
        except (KeyError, IndexError, TypeError) as error:
            raise CheckError(f"{what}: a path from an input to an output lacks {error}")
    return paths


def compare(arguments):
    flat = read_reports(arguments.flat)
    model = read_reports(arguments.model)
    missing = sorted(set(flat) - set(model))
    extra = sorted(set(model) - set(flat))
    if missing:
        raise CheckError(f"the model run lacks {len(missing)} port reports, first {missing[0][0]} {missing[0][2]}")
    if extra:
        raise CheckError(f"the model run has {len(extra)} port reports that the flat run lacks, first {extra[0][0]}")
    rows = []
    untimed = []
    for key in sorted(flat):
        port, direction, delay = key
        if direction == "through":
            continue
        ours = port_figures(key, flat[key])
        theirs = port_figures(key, model[key])
        if ours is None and theirs is None:
            untimed.append(f"{port} {delay}")
            continue
        if ours is None or theirs is None:
            side = "flat" if ours is None else "model"
            rows.append(dict(port=port, figure=f"{delay}_path", flat=math.nan, model=math.nan, flat_path="",
                             model_path=f"no {delay} path in the {side} run"))
            continue
        for figure in FIGURES:
            if figure in ours:
                rows.append(dict(port=port, figure=figure, flat=ours[figure], model=theirs[figure],
                                 flat_path=ours["path"], model_path=theirs["path"]))
    key = ("*", "through", "max")
    if key not in flat or key not in model:
        raise CheckError("a run lacks the report of paths from inputs to outputs")
    ours = through_paths(flat[key], "flat")
    theirs = through_paths(model[key], "model")
    if set(ours) != set(theirs):
        raise CheckError(f"paths from inputs to outputs differ: {len(ours)} flat, {len(theirs)} through the model")
    for (start, end), value in sorted(ours.items()):
        rows.append(dict(port=f"{start}->{end}", figure="through", flat=value, model=theirs[(start, end)],
                         flat_path="", model_path=""))
    flat_latency, _ = read_latency(arguments.flat, False)
    model_latency, pins = read_latency(arguments.model, True)
    if set(flat_latency) != set(model_latency):
        raise CheckError(f"clocks differ: {sorted(flat_latency)} flat, {sorted(model_latency)} through the model")
    for clock in sorted({clock for clock, _ in flat_latency}):
        for edge in ("rise", "fall"):
            if (clock, edge) not in flat_latency:
                raise CheckError(f"no {edge} latency of {clock} in the flat run")
            if (clock, edge) not in model_latency:
                raise CheckError(f"no {edge} latency of {clock} in the model run")
            if (clock, edge) not in pins:
                raise CheckError(f"the model run gives no {edge} arrival at the clock pin of {clock}")
        for index, figure in ((0, "insertion_early"), (1, "insertion_late")):
            pick = min if index == 0 else max
            edge = pick(("rise", "fall"), key=lambda edge: flat_latency[(clock, edge)][index])
            flat_value = flat_latency[(clock, edge)][index]
            # the model's figure on the same edge, with its pin arrival, so that the derate goes on the rest
            model_edge = pick(("rise", "fall"), key=lambda edge: model_latency[(clock, edge)][index])
            rows.append(dict(port=clock, figure=figure, flat=flat_value,
                             model=model_latency[(clock, model_edge)][index],
                             pin=pins[(clock, model_edge)][index], flat_path=edge, model_path=model_edge))
    if arguments.ports:
        with open(arguments.ports) as file:
            expected = {line.split()[0] for line in file if line.strip()}
        # a clock port is timed by its insertion rows; each clock here is named after its port
        timed = {key[0] for key in flat if key[1] != "through"} | {clock for clock, _ in flat_latency}
        if expected - timed:
            raise CheckError(f"{len(expected - timed)} ports of the block are not timed, first "
                             f"{sorted(expected - timed)[0]}")
    period, late_derate, early_derate = read_sdc(arguments.sdc, arguments.clock)
    for row in rows:
        if row["figure"].startswith("insertion"):
            # the top derates the model's internal latency, which the timer reports underated
            derate = early_derate if row["figure"] == "insertion_early" else late_derate
            row["model"] = row["pin"] + derate * (row["model"] - row["pin"])
    pessimism_bound = max(arguments.pessimism, arguments.share * period)
    failed = 0
    for row in rows:
        if math.isnan(row["flat"]) or math.isnan(row["model"]):
            row["optimism"] = math.nan
            row["verdict"] = "missing"
            failed += 1
            continue
        row["optimism"] = SENSE[row["figure"]] * (row["model"] - row["flat"])
        row["verdict"] = "ok"
        if row["optimism"] > arguments.optimism:
            row["verdict"] = "optimistic"
        elif -row["optimism"] > pessimism_bound:
            row["verdict"] = "pessimistic"
        failed += row["verdict"] != "ok"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["mode", "corner", "boundary", "port", "figure", "flat_ps", "model_ps", "optimism_ps",
                         "verdict", "flat_path", "model_path"])
        for row in rows:
            writer.writerow([arguments.mode, arguments.corner, arguments.boundary, row["port"], row["figure"],
                             f"{row['flat']:.2f}", f"{row['model']:.2f}", f"{row['optimism']:.2f}", row["verdict"],
                             row["flat_path"], row["model_path"]])
    compared = [row for row in rows if not math.isnan(row["optimism"])]
    if not compared:
        raise CheckError("no figure to compare")
    worst_optimism = max(compared, key=lambda row: row["optimism"])
    worst_pessimism = min(compared, key=lambda row: row["optimism"])
    for row in rows:
        if row["verdict"] == "missing":
            print(f"FAIL {row['port']}: {row['model_path']}")
        elif row["verdict"] != "ok":
            print(f"FAIL {row['port']} {row['figure']}: {row['verdict']} by {abs(row['optimism']):.2f} ps "
                  f"(flat {row['flat']:.2f}, model {row['model']:.2f})")
    print(f"{arguments.mode} {arguments.corner} {arguments.boundary}: {len(rows)} figures, "
          f"{len(untimed)} untimed ({', '.join(untimed) or 'none'}); worst optimism "
          f"{worst_optimism['optimism']:+.2f} ps ({worst_optimism['figure']} {worst_optimism['port']}), worst "
          f"pessimism {-worst_pessimism['optimism']:+.2f} ps ({worst_pessimism['figure']} "
          f"{worst_pessimism['port']}); bounds {arguments.optimism:g} and {pessimism_bound:g} ps; "
          f"{'FAIL ' + str(failed) + ' beyond' if failed else 'PASS'}")
    return 1 if failed else 0


def write_top(arguments):
    with open(arguments.netlist) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+isq\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{arguments.netlist} holds no module isq")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body = text[match.end():text.index("endmodule", match.end())]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;",
                                             body, re.M):
        declared[name] = (direction, width.strip())
    lines = ["// generated by scripts/model_check.py top from the hand-off netlist: one instance of the block's",
             "// Liberty model with every port of the block; do not edit",
             f"module isq_top ({', '.join(names)});"]
    ports = []
    for name in names:
        if name not in declared:
            raise CheckError(f"{arguments.netlist}: the port {name} has no declaration")
        direction, width = declared[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
        match = re.match(r"\[(\d+):(\d+)\]", width)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            ports.extend(f"{name}[{index}] {direction}" for index in range(high, low + step, step))
        else:
            ports.append(f"{name} {direction}")
    lines.append(f"  isq u_isq ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if arguments.ports:
        with open(arguments.ports, "w") as file:
            file.write("\n".join(ports) + "\n")
    return 0


LISTED_FIELDS = ["row", "mode", "corner", "boundary", "figure", "sense", "ports", "limit_ps"]


def read_listed(path):
    """The misses listed in signoff/pending, one entry a line: where, which figure and ports, and how far."""
    with open(path) as file:
        reader = csv.DictReader(line for line in file if not line.startswith("#"))
        if reader.fieldnames != LISTED_FIELDS:
            raise CheckError(f"{path}: the columns are {reader.fieldnames}, not {LISTED_FIELDS}")
        entries = []
        for number, entry in enumerate(reader, start=1):
            if not entry["row"].startswith("timing_model:"):
                raise CheckError(f"{path} entry {number}: {entry['row']} is not a timing_model row")
            if entry["sense"] not in ("optimistic", "pessimistic"):
                raise CheckError(f"{path} entry {number}: the sense {entry['sense']} is neither optimistic "
                                 f"nor pessimistic")
            if entry["figure"] != "*" and entry["figure"] not in FIGURES:
                raise CheckError(f"{path} entry {number}: no figure {entry['figure']}")
            try:
                entry["pattern"] = re.compile(entry["ports"])
                entry["limit"] = float(entry["limit_ps"])
            except (re.error, ValueError) as error:
                raise CheckError(f"{path} entry {number}: {error}")
            entry["number"] = number
            entry["used"] = 0
            entries.append(entry)
    if not entries:
        raise CheckError(f"{path} lists no miss")
    return entries


def listed_by(row, entries):
    """The first entry that lists this miss within its limit, or None."""
    if row["verdict"] not in ("optimistic", "pessimistic"):
        return None
    size = abs(float(row["optimism_ps"]))
    for entry in entries:
        if all(entry[field] in ("*", row[field]) for field in ("mode", "corner", "boundary", "figure")) and \
                entry["sense"] == row["verdict"] and entry["pattern"].fullmatch(row["port"]) and \
                size <= entry["limit"]:
            return entry
    return None


def summary(arguments):
    entries = read_listed(arguments.listed) if arguments.listed else []
    groups = {}
    for path in arguments.rows:
        if not os.path.isfile(path):
            raise CheckError(f"no rows {path}")
        with open(path) as file:
            rows = list(csv.DictReader(file))
        if not rows:
            raise CheckError(f"{path} holds no row")
        for row in rows:
            key = (row["mode"], row["corner"], row["boundary"])
            groups.setdefault(key, []).append(row)
    failed = 0
    listed = 0
    unlisted = []
    lines = ["mode,corner,boundary,figures,worst_optimism_ps,figure,port,worst_pessimism_ps,figure,port,beyond,"
             "listed"]
    for key in sorted(groups):
        rows = groups[key]
        compared = [row for row in rows if row["optimism_ps"] != "nan"]
        if not compared:
            raise CheckError(f"{' '.join(key)}: no figure compared")
        optimistic = max(compared, key=lambda row: float(row["optimism_ps"]))
        pessimistic = min(compared, key=lambda row: float(row["optimism_ps"]))
        beyond = [row for row in rows if row["verdict"] != "ok"]
        covered = 0
        for row in beyond:
            entry = listed_by(row, entries)
            if entry:
                entry["used"] += 1
                covered += 1
            else:
                unlisted.append(row)
        failed += len(beyond)
        listed += covered
        lines.append(",".join([*key, str(len(rows)), optimistic["optimism_ps"], optimistic["figure"],
                               optimistic["port"], f"{-float(pessimistic['optimism_ps']):.2f}",
                               pessimistic["figure"], pessimistic["port"], str(len(beyond)), str(covered)]))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    sys.stdout.write(text)
    for row in unlisted:
        print(f"FAIL not listed: {row['mode']} {row['corner']} {row['boundary']} {row['port']} {row['figure']} "
              f"{row['verdict']} by {abs(float(row['optimism_ps'])):.2f} ps")
    for entry in entries:
        print(f"listed {entry['row']} (entry {entry['number']}: {entry['mode']} {entry['corner']} "
              f"{entry['boundary']} {entry['figure']} {entry['sense']} {entry['ports']} up to "
              f"{entry['limit']:.2f} ps): {entry['used']} figures")
    verdict = "FAIL" if unlisted else "PASS"
    print(f"model check: {len(groups)} runs, {failed} figures beyond a bound, {listed} of them listed in "
          f"signoff/pending, {len(unlisted)} not listed: {verdict}")
    return 1 if unlisted else 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the top of the model")
    top.add_argument("netlist")
    top.add_argument("-o", "--out", required=True)
    top.add_argument("--ports", help="also write the block's port bits and directions")
    one = commands.add_parser("compare", help="compare one run's two ways")
    one.add_argument("--flat", required=True)
    one.add_argument("--model", required=True)
    one.add_argument("--ports", help="the block's port bits, each of which must be timed")
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--boundary", required=True)
    one.add_argument("--sdc", required=True, help="the standalone SDC of the mode")
    one.add_argument("--clock", default="clk", help="the clock whose period is the mode's")
    one.add_argument("--optimism", type=float, default=2.0)
    one.add_argument("--pessimism", type=float, default=10.0)
    one.add_argument("--share", type=float, default=0.01)
    one.add_argument("-o", "--out", required=True)
    gather = commands.add_parser("summary", help="gather the rows of every run")
    gather.add_argument("rows", nargs="+")
    gather.add_argument("-o", "--out")
    gather.add_argument("--listed", help="the misses listed in signoff/pending (CSV: " + ",".join(LISTED_FIELDS) +
                        "); a figure beyond a bound passes only under an entry whose limit it keeps")
    arguments = parser.parse_args()
    try:
        if arguments.command == "top":
            return write_top(arguments)
        if arguments.command == "compare":
            return compare(arguments)
        return summary(arguments)
    except CheckError as error:
        print(f"model check: ERROR {error}")
        return 2
    except OSError as error:
        print(f"model check: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
