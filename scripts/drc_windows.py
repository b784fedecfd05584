#!/usr/bin/env python3
"""Map of the DRC windows that sign-off runs checked, read back from their clipped GDS files."""

import argparse
import glob
import statistics
import sys

import klayout.db as db

COLUMNS = 18
ROWS = 12
SHAPES_PER_LAYER = 4000


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        count = 0
        while not shapes.at_end() and count < SHAPES_PER_LAYER:
            box = shapes.shape().bbox().transformed(shapes.trans())
            xs.append((box.left + box.right) / 2 * layout.dbu)
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
            shapes.next()
            count += 1
    if not xs:
        raise SystemExit(f"ERROR {path} holds no shapes")
    # long straps and rails reach past the window, so the median of the shapes' centres places it
    return int(statistics.median(xs) // width), int(statistics.median(ys) // height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    arguments = parser.parse_args()
    width = arguments.die[0] / COLUMNS
    height = arguments.die[1] / ROWS

    first = {}
    for index, run in enumerate(arguments.runs):
        files = glob.glob(f"{run}/drc/window*.gds")
        if not files:
            raise SystemExit(f"ERROR {run} has no DRC windows")
        windows = {window_of(path, width, height) for path in files}
        if len(windows) != len(files):
            raise SystemExit(f"ERROR {run}: {len(files)} windows fall on {len(windows)} places")
        for window in windows:
            first.setdefault(window, index)
        print(f"{chr(ord('A') + index)} {run}: {len(files)} windows", file=sys.stderr)

    print("     " + " ".join(f"{column:2d}" for column in range(COLUMNS)))
    for row in range(ROWS - 1, -1, -1):
        marks = [chr(ord("A") + first[(column, row)]) if (column, row) in first else "." for column in range(COLUMNS)]
        print(f"{row:2d}   " + " ".join(f" {mark}" for mark in marks))
    print(f"checked {len(first)} of {COLUMNS * ROWS}")


if __name__ == "__main__":
    main()
