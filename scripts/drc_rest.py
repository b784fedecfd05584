#!/usr/bin/env python3
"""DRC of the windows that no sign-off run checked, with the flow's KLayout deck.

Sign-off runs the flow's deck on drawn windows of the die (18 columns, 12 rows), and --seed draws others;
some windows over the SRAM row were never drawn. This script finds the windows that none of the given
sign-off runs checked, clips the GDS to each of them with a margin of context, runs the flow's deck on
the clip as it stands, and judges the markers whose centre lies inside the window.

Sign-off sets aside the markers of the rules that stock blocks break too and lists each of them in
drc/violations.txt of its output. The rules named there, in runs whose drc check passed, are taken as the
stock rules; a marker of any other rule inside a window fails. Markers outside the window lie in the clip's
context, where cut cells and wires give false ones, and are only counted.

    drc_rest.py run   --die W H --gds GDS --deck DECK --work DIR --runs RUN... [-j N]
    drc_rest.py judge --die W H --report LYRDB COLUMN ROW --stock-from RUN...

It fails on a run whose drc check did not pass or that has no violations.txt, a line of violations.txt or
a marker that it cannot read, a report with no rule or with a marker of a rule it does not declare, a deck
run that ends in an error or writes no report, and a marker of a rule outside the stock rules.
"""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

COLUMNS = 18
ROWS = 12
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def fail(message):
    print(f"drc-rest: FAIL {message}")
    sys.exit(1)


def stock_rules(runs):
    rules = set()
    for run in runs:
        report = os.path.join(run, "report.json")
        violations = os.path.join(run, "drc", "violations.txt")
        try:
            with open(report) as handle:
                checks = json.load(handle)["checks"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{report}: {error}")
        if checks.get("drc", {}).get("status") != "pass":
            fail(f"{run}: sign-off's drc check did not pass")
        if not os.path.exists(violations):
            fail(f"{violations} is missing")
        with open(violations) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5 or not all(NUMBER.fullmatch(field) for field in fields[1:]):
                    fail(f"{violations}:{number}: cannot read '{line.strip()}'")
                rules.add(fields[0])
    return rules


def markers(path):
    """Each marker of a report database as (rule, x, y), the centre of its bounding box in um."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    if root.tag != "report-database":
        fail(f"{path}: not a report database")
    section = root.find("categories")
    if section is None:
        fail(f"{path}: the report has no categories section")
    declared = {}
    for category in section.iter("category"):
        name = category.findtext("name")
        if name is None:
            fail(f"{path}: a rule without a name")
        # the deck writes one rule with a blank name; its description starts with the rule's name
        rule = name.strip() or (category.findtext("description") or "").split(":")[0].strip()
        if not rule:
            fail(f"{path}: a rule with neither a name nor a description")
        declared[name] = rule
    if not declared:
        fail(f"{path}: the report declares no rule")
    items = root.find("items")
    if items is None:
        fail(f"{path}: the report has no items section")
    found = []
    for item in items.findall("item"):
        raw = (item.findtext("category") or "").strip()
        if len(raw) < 2 or raw[0] != "'" or raw[-1] != "'" or raw[1:-1] not in declared:
            fail(f"{path}: a marker of the undeclared rule {raw}")
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for value in values for number in NUMBER.findall(value.split(":", 1)[-1])]
        if not values or len(numbers) < 2 or len(numbers) % 2:
            fail(f"{path}: cannot read the place of a marker of {declared[raw[1:-1]]}: {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((declared[raw[1:-1]], (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return len(declared), found


def window_box(die, column, row):
    width, height = die[0] / COLUMNS, die[1] / ROWS
    return column * width, row * height, (column + 1) * width, (row + 1) * height


def judge(report, die, column, row, stock):
    """Print the markers inside the window by rule; return the rules outside the stock ones."""
    rules, found = markers(report)
    x0, y0, x1, y1 = window_box(die, column, row)
    inside = collections.Counter(rule for rule, x, y in found if x0 <= x < x1 and y0 <= y < y1)
    outside = sorted(rule for rule in inside if rule not in stock)
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items())) or "none"
    print(f"drc-rest: window ({column}, {row}) {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}: {rules} rules, "
          f"{sum(inside.values())} markers inside ({listed}), {len(found) - sum(inside.values())} in the context")
    for rule in outside:
        print(f"drc-rest:   {inside[rule]} markers of {rule}, a rule that stock blocks keep")
    return outside


def clip(gds, out, box):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), db.DBox(*box).to_itype(layout.dbu))
    layout.cell(clipped).name = top.name
    top.name = top.name + "_whole"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(out, options)


def check_window(arguments, column, row):
    name = f"window_c{column}_r{row}"
    gds = os.path.join(arguments.work, name + ".gds")
    report = os.path.join(arguments.work, name + ".lyrdb")
    log = os.path.join(arguments.work, name + ".log")
    x0, y0, x1, y1 = window_box(arguments.die, column, row)
    margin = arguments.margin
    clip(arguments.gds, gds, (x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-rd", f"in_gds={os.path.abspath(gds)}",
                                  "-rd", f"report_file={os.path.abspath(report)}", "-r", arguments.deck],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        return column, row, None, f"the deck ended with status {status} and {'a' if os.path.exists(report) else 'no'} report ({log})"
    return column, row, report, None


def command_run(arguments):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from drc_windows import checked_windows
    if not os.path.exists(arguments.deck):
        fail(f"{arguments.deck} is missing")
    if not os.path.exists(arguments.gds):
        fail(f"{arguments.gds} is missing")
    stock = stock_rules(arguments.runs)
    checked = set().union(*checked_windows(arguments.runs, arguments.gds, arguments.die, arguments.jobs).values())
    rest = sorted((column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in checked)
    print(f"drc-rest: {len(arguments.runs)} sign-off runs checked {len(checked)} of {COLUMNS * ROWS} windows; "
          f"{len(rest)} left: {' '.join(f'({c}, {r})' for c, r in rest)}")
    print(f"drc-rest: stock rules: {' '.join(sorted(stock))}")
    os.makedirs(arguments.work, exist_ok=True)
    errors = []
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for column, row, report, error in pool.map(lambda window: check_window(arguments, *window), rest):
            if error:
                errors.append(f"window ({column}, {row}): {error}")
            else:
                results.append((column, row, report))
    misses = []
    for column, row, report in results:
        outside = judge(report, arguments.die, column, row, stock)
        misses += [f"({column}, {row}) {rule}" for rule in outside]
    for error in errors:
        print(f"drc-rest: {error}")
    if errors or misses:
        fail(f"{len(errors)} windows did not run; markers outside the stock rules: {', '.join(misses) or 'none'}")
    print(f"drc-rest: PASS {len(rest)} windows left by sign-off's draws, no marker outside the stock rules")


def command_judge(arguments):
    stock = stock_rules(arguments.stock_from)
    report, column, row = arguments.report
    outside = judge(report, arguments.die, int(column), int(row), stock)
    if outside:
        fail(f"markers outside the stock rules: {' '.join(outside)}")
    print("drc-rest: PASS no marker outside the stock rules")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="find, clip, check and judge the windows no sign-off run checked")
    run.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    run.add_argument("--gds", required=True)
    run.add_argument("--deck", required=True, help="the flow's KLayout deck")
    run.add_argument("--work", required=True, help="folder for the clips, reports and logs")
    run.add_argument("--runs", nargs="+", required=True, help="sign-off output folders of this layout")
    run.add_argument("--margin", type=float, default=2.0, help="context around each window, in um")
    run.add_argument("-j", dest="jobs", type=int, default=1)
    one = commands.add_parser("judge", help="judge one report of one window")
    one.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    one.add_argument("--report", nargs=3, required=True, metavar=("LYRDB", "COLUMN", "ROW"))
    one.add_argument("--stock-from", nargs="+", required=True, metavar="RUN")
    arguments = parser.parse_args()
    if arguments.command == "run":
        command_run(arguments)
    else:
        command_judge(arguments)


if __name__ == "__main__":
    main()
