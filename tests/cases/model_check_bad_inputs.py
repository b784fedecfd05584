#!/usr/bin/env python3
"""Runs scripts/model_check.py compare on small written runs: one that passes and bad ones that must not."""
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "model_check.py")

SDC = """create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
"""

LATENCY = """clock clk
Clock clk
rise -> rise
    min     max
   0.00    0.00 source latency
 %s  %s latency

fall -> fall
    min     max
   0.00    0.00 source latency
 %s  %s latency
"""


def check(start, end, arrival, slack, port_arrival, group="clk", margin=10e-12):
    return {"type": "check", "path_group": group, "path_type": "max", "startpoint": start, "endpoint": end,
            "source_path": [{"pin": start, "arrival": port_arrival}, {"pin": end, "arrival": arrival}],
            "data_arrival_time": arrival, "crpr": 0.0, "margin": margin, "required_time": arrival + slack,
            "slack": slack}


def reports(shift=0.0, left_out=False, dropped=False):
    """The two ports' reports, the model's setup slack of the input moved by shift ps."""
    lines = [
        {"port": "in_a", "direction": "input", "delay": "max",
         "report": {"checks": [check("in_a", "r1/D", 400e-12, (300.0 + shift) * 1e-12, 320e-12)]}},
        {"port": "in_a", "direction": "input", "delay": "min",
         "report": {"checks": [check("in_a", "r1/D", 340e-12, 20e-12, 320e-12)]}},
        {"port": "out_b", "direction": "output", "delay": "max",
         "report": {"checks": [] if left_out else [check("r2/CLK", "out_b", 560e-12, 380e-12, 330e-12)]}},
        {"port": "out_b", "direction": "output", "delay": "min",
         "report": {"checks": [check("r2/CLK", "out_b", 480e-12, 470e-12, 300e-12)]}},
        {"port": "*", "direction": "through", "delay": "max", "report": {"checks": []}},
    ]
    if dropped:
        lines = [line for line in lines if line["port"] != "out_b"]
    return "\n".join(json.dumps(line) for line in lines) + "\n"


def write_run(folder, text, latency, pins=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ports.jsonl"), "w") as file:
        file.write(text)
    with open(os.path.join(folder, "latency.txt"), "w") as file:
        file.write(LATENCY % latency)
    if pins is not None:
        with open(os.path.join(folder, "clock_pins.txt"), "w") as file:
            file.write(pins)


def run_case(work, name, model_text, expected_status, expected_line):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    write_run(os.path.join(folder, "flat"), reports(), ("178.00", "364.00", "164.00", "357.00"))
    # the model's internal latency, which the compare derates from the pin's arrival on
    model_latency = ("185.90", "348.10", "171.45", "341.47")
    write_run(os.path.join(folder, "model"), model_text, model_latency,
              "clk rise 29.0 33.0\nclk fall 25.4 29.0\n")
    with open(os.path.join(folder, "mode.sdc"), "w") as file:
        file.write(SDC)
    with open(os.path.join(folder, "ports.txt"), "w") as file:
        file.write("clk input\nin_a input\nout_b output\n")
    command = [sys.executable, SCRIPT, "compare", "--flat", os.path.join(folder, "flat"), "--model",
               os.path.join(folder, "model"), "--ports", os.path.join(folder, "ports.txt"), "--mode", "func",
               "--corner", "ss", "--boundary", "sdc", "--sdc", os.path.join(folder, "mode.sdc"), "-o",
               os.path.join(folder, "rows.csv")]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = result.returncode == expected_status and expected_line in output
    print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode} (wanted {expected_status}), "
          f"{'found' if expected_line in output else 'lacks'} '{expected_line}'")
    if not ok:
        print(output)
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the written runs")
    arguments = parser.parse_args()
    cases = [
        ("good", reports(shift=1.0), 0, "PASS"),
        ("moved_arc", reports(shift=5.0), 1, "FAIL in_a setup_requirement: optimistic by 5.00 ps"),
        ("pessimistic_arc", reports(shift=-20.0), 1, "FAIL in_a setup_requirement: pessimistic by 20.00 ps"),
        ("left_out_port", reports(left_out=True), 1, "FAIL out_b: no max path in the model run"),
        ("dropped_report", reports(dropped=True), 2, "ERROR the model run lacks 2 port reports"),
        ("unparsed_line", reports()[:-40] + "\n", 2, "ERROR"),
    ]
    results = [run_case(arguments.work, *case) for case in cases]
    # a port of the block that neither run times
    folder = os.path.join(arguments.work, "good")
    with open(os.path.join(folder, "ports.txt"), "a") as file:
        file.write("out_c output\n")
    result = subprocess.run([sys.executable, SCRIPT, "compare", "--flat", os.path.join(folder, "flat"), "--model",
                             os.path.join(folder, "model"), "--ports", os.path.join(folder, "ports.txt"), "--mode",
                             "func", "--corner", "ss", "--boundary", "sdc", "--sdc",
                             os.path.join(folder, "mode.sdc"), "-o", os.path.join(folder, "untimed.csv")],
                            capture_output=True, text=True)
    untimed = result.returncode == 2 and "ERROR 1 ports of the block are not timed, first out_c" in result.stdout
    print(f"{'ok  ' if untimed else 'MISS'} untimed_port: exit {result.returncode} (wanted 2)")
    results.append(untimed)
    # the summary of a failing run fails
    result = subprocess.run([sys.executable, SCRIPT, "summary", os.path.join(arguments.work, "moved_arc", "rows.csv")],
                            capture_output=True, text=True)
    summary = result.returncode == 1 and "1 runs, 2 figures beyond a bound, 0 of them listed in signoff/pending, " \
        "2 not listed: FAIL" in result.stdout
    print(f"{'ok  ' if summary else 'MISS'} summary_of_failing_run: exit {result.returncode} (wanted 1)")
    results.append(summary)
    # the same run under listed misses: within their limits it passes, beyond one it fails, and a list that
    # cannot be read stops the summary
    header = "row,mode,corner,boundary,figure,sense,ports,limit_ps\n"
    listings = [
        ("listed_within", header + "timing_model:case,func,*,sdc,*,optimistic,in_\\w+,5.0\n", 0,
         "2 of them listed in signoff/pending, 0 not listed: PASS"),
        ("listed_beyond", header + "timing_model:case,func,*,sdc,setup_slack,optimistic,in_a,5.0\n"
         "timing_model:case,func,*,sdc,setup_requirement,optimistic,in_a,4.9\n", 1,
         "FAIL not listed: func ss sdc in_a setup_requirement optimistic by 5.00 ps"),
        ("listed_other_port", header + "timing_model:case,*,*,*,*,optimistic,in_b,9.0\n", 1,
         "2 not listed: FAIL"),
        ("listed_bad_columns", "row,mode,figure,limit_ps\ntiming_model:case,func,*,9.0\n", 2,
         "ERROR"),
    ]
    for name, text, wanted, line in listings:
        path = os.path.join(arguments.work, name + ".csv")
        with open(path, "w") as file:
            file.write(text)
        result = subprocess.run([sys.executable, SCRIPT, "summary", os.path.join(arguments.work, "moved_arc",
                                 "rows.csv"), "--listed", path], capture_output=True, text=True)
        good = result.returncode == wanted and line in result.stdout
        print(f"{'ok  ' if good else 'MISS'} {name}: exit {result.returncode} (wanted {wanted})")
        if not good:
            sys.stdout.write(result.stdout)
        results.append(good)
    print(f"model check cases: {sum(results)} of {len(results)} as wanted")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
