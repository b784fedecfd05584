#!/usr/bin/env python3
"""Map of the DRC windows that sign-off runs checked, read back from their clipped GDS files.

Sign-off splits the die into 18 columns and 12 rows of windows, and writes each window that a run checks as
drc/windowN.gds, with the cells and wires that cross its edge. To place a clip, small shapes (under 0.5 um
on each side: vias, and the shapes inside cells) are counted by the window that holds their centre, in the
clip and in the whole layout. The clip is the window of which it holds at least 90% of the layout's count;
a neighbour gets only the strip of cells and wires that cross the edge. A clip that matches no window, or
more than one, stops the script.
"""

import argparse
import collections
import concurrent.futures
import glob
import sys

import klayout.db as db

COLUMNS = 18
ROWS = 12
SMALL_UM = 0.5
SHARE = 0.9


def histogram(path, width, height):
    """Count of small shapes by the window of their centre."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = int(round(SMALL_UM / layout.dbu))
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = False
        for polygon in region.with_bbox_max(0, limit).each():
            box = polygon.bbox()
            counts[(int((box.left + box.right) / 2 * layout.dbu // width),
                    int((box.bottom + box.top) / 2 * layout.dbu // height))] += 1
    return counts


def place(clip, whole, path):
    matches = [window for window, count in clip.items()
               if whole.get(window, 0) > 0 and count >= SHARE * whole[window]]
    if len(matches) != 1:
        raise SystemExit(f"ERROR {path} matches {len(matches)} windows: "
                         + ", ".join(f"{w} {clip[w]} of {whole.get(w, 0)}" for w, _ in clip.most_common(3)))
    return matches[0]


def checked_windows(runs, gds, die, jobs=8):
    """The windows that each run checked, as {run: set of (column, row)}."""
    width, height = die[0] / COLUMNS, die[1] / ROWS
    whole = histogram(gds, width, height)
    empty = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if not whole.get((column, row))]
    if empty:
        raise SystemExit(f"ERROR {gds}: no small shape in windows {empty}")
    files = {}
    for run in runs:
        files[run] = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files[run]:
            raise SystemExit(f"ERROR {run} has no DRC windows")
    every = [path for run in runs for path in files[run]]
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        clips = dict(zip(every, pool.map(histogram, every, [width] * len(every), [height] * len(every))))
    result = {}
    for run in runs:
        windows = {place(clips[path], whole, path) for path in files[run]}
        if len(windows) != len(files[run]):
            raise SystemExit(f"ERROR {run}: {len(files[run])} windows fall on {len(windows)} places")
        result[run] = windows
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--gds", required=True, help="the whole layout that the runs checked")
    parser.add_argument("-j", dest="jobs", type=int, default=8)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    arguments = parser.parse_args()

    windows = checked_windows(arguments.runs, arguments.gds, arguments.die, arguments.jobs)
    first = {}
    for index, run in enumerate(arguments.runs):
        for window in windows[run]:
            first.setdefault(window, index)
        print(f"{chr(ord('A') + index) if index < 26 else chr(ord('a') + index - 26)} {run}: "
              f"{len(windows[run])} windows", file=sys.stderr)

    def mark(index):
        return chr(ord("A") + index) if index < 26 else chr(ord("a") + index - 26)

    print("     " + " ".join(f"{column:2d}" for column in range(COLUMNS)))
    for row in range(ROWS - 1, -1, -1):
        marks = [mark(first[(column, row)]) if (column, row) in first else "." for column in range(COLUMNS)]
        print(f"{row:2d}   " + " ".join(f" {m}" for m in marks))
    print(f"checked {len(first)} of {COLUMNS * ROWS}")


if __name__ == "__main__":
    main()
