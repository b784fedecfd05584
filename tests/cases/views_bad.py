#!/usr/bin/env python3
"""Copy the hand-off views with one fault that the view check must catch."""

import argparse
import os
import re
import shutil

VIEWS = ("isq.lef", "isq_func_ss.lib", "isq_func_tt.lib", "isq_func_ff.lib", "isq_shift_ss.lib", "isq_shift_tt.lib",
         "isq_shift_ff.lib", "isq_pins.csv")


def missing_pin(folder):
    path = os.path.join(folder, "isq.lef")
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"^  PIN iss_valid\[0\]\n.*?^  END iss_valid\[0\]\n", "", text, flags=re.S | re.M)
    if count != 1:
        raise SystemExit("bad views: the LEF has no pin iss_valid[0]")
    with open(path, "w") as handle:
        handle.write(text)
    print("isq.lef: pin iss_valid[0] removed")


def fast_from_slow(folder):
    with open(os.path.join(folder, "isq_func_ss.lib")) as handle:
        text = handle.read()
    text, count = re.subn(r"^library \(isq_func_ss\)", "library (isq_func_ff)", text, flags=re.M)
    if count != 1:
        raise SystemExit("bad views: the slow Liberty has no library isq_func_ss")
    with open(os.path.join(folder, "isq_func_ff.lib"), "w") as handle:
        handle.write(text)
    print("isq_func_ff.lib: the slow view under the fast view's name")


def swapped_pins(folder):
    path = os.path.join(folder, "isq_pins.csv")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if len(lines) < 4:
        raise SystemExit("bad views: the pin order has fewer than two pins")
    lines[2], lines[3] = lines[3], lines[2]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"isq_pins.csv: {lines[3].split(',')[0]} and {lines[2].split(',')[0]} swapped")


def missing_view(folder):
    os.remove(os.path.join(folder, "isq_func_tt.lib"))
    print("isq_func_tt.lib: removed")


FAULTS = {
    "missing_pin": missing_pin,
    "fast_from_slow": fast_from_slow,
    "swapped_pins": swapped_pins,
    "missing_view": missing_view,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True, help="folder for the damaged copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in VIEWS:
        shutil.copyfile(os.path.join(arguments.views, name), os.path.join(arguments.out, name))
    FAULTS[arguments.fault](arguments.out)


if __name__ == "__main__":
    main()
