#!/usr/bin/env python3
"""Share of each threshold voltage among the standard cells of a placed DEF.

Taps, fill and decap cells carry no logic and are counted apart. Exit status 0
when the SLVT share is within the limit, 1 when it is over, 2 when the DEF
cannot be read.
"""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = []
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"^- (\S+) (\S+)", item)
        if not match:
            raise Unreadable(f"{path}: unreadable component '{item[:60]}'")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    arguments = parser.parse_args()

    try:
        masters = read_components(arguments.def_file)
    except Unreadable as error:
        print(f"ERROR cannot count: {error}")
        return 2

    flavours = Counter()
    physical = Counter()
    others = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif match.group(1).startswith(PHYSICAL_ONLY):
            physical[FLAVOURS[match.group(2)]] += 1
        else:
            flavours[FLAVOURS[match.group(2)]] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"ERROR cannot count: {arguments.def_file} holds no standard cell with logic")
        return 2

    print(f"{arguments.def_file}: {total} standard cells with logic")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / total:5.1f}%")
    print(f"  taps, fill and decap {sum(physical.values())} ("
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(physical.items())) + "), not counted")
    if others:
        print("  other instances, not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))

    share = 100.0 * flavours["SLVT"] / total
    if share > arguments.limit:
        print(f"FAIL SLVT share {share:.1f}% is over the limit of {arguments.limit:g}%")
        return 1
    print(f"PASS SLVT share {share:.1f}%, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
