#!/usr/bin/env python3
"""Bad inputs that scripts/drc_rest.py must reject, and good ones that it must pass.

Each case writes a small report database and a sign-off output folder, runs the script's judge on the
window in column 0, row 0 of the die, and expects the exit status and a word of its message:

good                markers only in rules that the sign-off run lists as stock, one of them named
                    by its description alone: pass
outside_rule        one marker of a rule that no sign-off run lists: fail
context_only        the same marker outside the window, in the clip's context: pass
bad_place           a marker whose place cannot be read: fail
undeclared_rule     a marker of a rule that the report does not declare: fail
no_rule             a report that declares no rule: fail
truncated           a report cut in the middle: fail
run_failed          a sign-off run whose drc check did not pass: fail
no_violations       a sign-off run without drc/violations.txt: fail
bad_violation_line  a line of violations.txt that cannot be read: fail
"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "drc_rest.py")
DIE = ["177.12", "112.32"]


def report(declared, items, place="box: (1,1;1.1,1.1)"):
    # a blank name takes its rule from the description, as the deck writes M1.S.2
    categories = "".join(f"<category><name>{name}</name><description>{name.strip() or 'M1.S.2'} : text</description>"
                         f"<categories/></category>" for name in declared)
    markers = "".join(f"<item><category>'{rule}'</category><cell>isq</cell>"
                      f"<values><value>{place}</value></values></item>" for rule in items)
    return (f"<?xml version='1.0' encoding='utf-8'?><report-database><top-cell>isq</top-cell>"
            f"<categories>{categories}</categories><cells/><items>{markers}</items></report-database>")


def run_folder(path, status="pass", violations="GATE.S.1 1.0 1.0 1.1 1.1\nM1.S.2 2.0 2.0 2.1 2.1\n"):
    os.makedirs(os.path.join(path, "drc"), exist_ok=True)
    with open(os.path.join(path, "report.json"), "w") as handle:
        json.dump({"checks": {"drc": {"status": status}}}, handle)
    if violations is not None:
        with open(os.path.join(path, "drc", "violations.txt"), "w") as handle:
            handle.write(violations)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True, help="folder for the cases")
    work = parser.parse_args().work
    os.makedirs(work, exist_ok=True)

    good_run = run_folder(os.path.join(work, "run_good"))
    rules = ["GATE.S.1", "M2.S.1", "  "]
    cases = [
        ("good", report(rules, ["GATE.S.1", "GATE.S.1", "  "]), good_run, 0, "PASS"),
        ("outside_rule", report(rules, ["GATE.S.1", "M2.S.1"]), good_run, 1, "M2.S.1"),
        ("context_only", report(rules, ["M2.S.1"], place="edge-pair: (50,50;50.2,50)|(50,50.1;50.2,50.1)"), good_run,
         0, "PASS"),
        ("bad_place", report(rules, ["GATE.S.1"], place="box: ()"), good_run, 1, "cannot read the place"),
        ("undeclared_rule", report(rules, ["M3.S.1"]), good_run, 1, "undeclared"),
        ("no_rule", report([], []), good_run, 1, "no rule"),
        ("truncated", report(rules, ["GATE.S.1"])[:150], good_run, 1, "FAIL"),
        ("run_failed", report(rules, ["GATE.S.1"]), run_folder(os.path.join(work, "run_failed"), status="fail"), 1,
         "did not pass"),
        ("no_violations", report(rules, ["GATE.S.1"]), run_folder(os.path.join(work, "run_bare"), violations=None), 1,
         "missing"),
        ("bad_violation_line", report(rules, ["GATE.S.1"]),
         run_folder(os.path.join(work, "run_bad_line"), violations="GATE.S.1 1.0 one 1.1 1.1\n"), 1, "cannot read"),
    ]
    failures = 0
    for name, text, run, expected, word in cases:
        path = os.path.join(work, f"{name}.lyrdb")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, "judge", "--die", *DIE, "--report", path, "0", "0",
                                 "--stock-from", run],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == expected and word in output:
            print(f"drc-rest case {name}: exit {result.returncode} as expected ('{word}')")
        else:
            failures += 1
            print(f"drc-rest case {name}: exit {result.returncode}, expected {expected} with '{word}':\n{output}")
    if failures:
        print(f"drc-rest cases: {failures} of {len(cases)} did not behave")
        sys.exit(1)
    print(f"drc-rest cases: all {len(cases)} behaved")


if __name__ == "__main__":
    main()
