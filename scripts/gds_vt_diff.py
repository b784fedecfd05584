#!/usr/bin/env python3
"""Compare two GDS files of one layout that may differ only in the Vt flavour of cells.

The top cells must place the same cells at the same transformations, where a
cell may be another flavour (_L, _R, _SL) of the same cell, and hold the same
shapes of their own on every layer. Every other cell that both files hold must
be equal on every layer. Each pair of flavours that the swapped instances use
may differ only on the Vt layers given. Exit status 0 when that holds, 1 on a
difference, 2 when a file cannot be read.
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")


class Unreadable(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def shapes(layout, cell, index, deep):
    if index is None:
        return db.Region()
    if deep:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def differing_layers(first, first_cell, second, second_cell, deep):
    first_layers = layers(first)
    second_layers = layers(second)
    found = []
    for key in sorted(set(first_layers) | set(second_layers)):
        one = shapes(first, first_cell, first_layers.get(key), deep)
        other = shapes(second, second_cell, second_layers.get(key), deep)
        if not (one ^ other).is_empty():
            found.append(key)
    return found


def placements(layout, top):
    found = []
    for instance in top.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return found


def base_name(name):
    match = FLAVOUR.match(name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the start")
    parser.add_argument("swapped", help="GDS of the swapped layout")
    parser.add_argument("--vt-layers", nargs="+", required=True, help="Vt layers as LAYER/DATATYPE")
    arguments = parser.parse_args()

    try:
        vt_layers = {tuple(int(part) for part in item.split("/")) for item in arguments.vt_layers}
    except ValueError:
        print(f"ERROR cannot compare: unreadable layer in {arguments.vt_layers}")
        return 2
    try:
        start, start_top = read(arguments.start)
        swapped, swapped_top = read(arguments.swapped)
    except Unreadable as error:
        print(f"ERROR cannot compare: {error}")
        return 2

    misses = []

    # placements of the top cells, by cell and transformation
    before = placements(start, start_top)
    after = placements(swapped, swapped_top)
    if not before:
        print("ERROR cannot compare: the start's top cell places no cell")
        return 2
    print(f"top cells {start_top.name} and {swapped_top.name}: {len(before)} and {len(after)} placements")
    unmatched = Counter((base_name(name), trans, size) for name, trans, size in before)
    unmatched.subtract(Counter((base_name(name), trans, size) for name, trans, size in after))
    unmatched = +unmatched + -unmatched
    if unmatched:
        for (name, trans, size), count in list(unmatched.items())[:5]:
            print(f"  unmatched: {name}* at {trans}")
        misses.append(f"{sum(unmatched.values())} placements differ beyond the flavour of their cell")
    swaps = Counter()
    by_place = {(base_name(name), trans, size): name for name, trans, size in after}
    for name, trans, size in before:
        other = by_place.get((base_name(name), trans, size))
        if other is not None and other != name:
            swaps[(name, other)] += 1
    print(f"placements of another flavour: {sum(swaps.values())}, in {len(swaps)} pairs of cells")

    # the top cells' own shapes: wires, vias, pins
    own = differing_layers(start, start_top, swapped, swapped_top, deep=False)
    print(f"own shapes of the top cells: {len(own)} layers differ {own}")
    if own:
        misses.append(f"the top cells' own shapes differ on {len(own)} layers")

    # every other cell that both hold
    changed_cells = []
    for cell in start.each_cell():
        if cell.cell_index() == start_top.cell_index():
            continue
        other = swapped.cell(cell.name)
        if other is None or other.cell_index() == swapped_top.cell_index():
            continue
        if differing_layers(start, cell, swapped, other, deep=True):
            changed_cells.append(cell.name)
    print(f"cells held by both files and changed: {len(changed_cells)} {changed_cells[:5]}")
    if changed_cells:
        misses.append(f"{len(changed_cells)} cells differ between the files")

    # each pair of flavours
    outside = Counter()
    for (name, other), count in sorted(swaps.items()):
        first = start.cell(name)
        second = swapped.cell(other)
        for key in differing_layers(start, first, swapped, second, deep=True):
            if key not in vt_layers:
                outside[key] += count
    layers_text = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(vt_layers))
    print(f"pairs of flavours differing beyond the Vt layers ({layers_text}): "
          + (", ".join(f"{layer}/{datatype} in {count} placements" for (layer, datatype), count in sorted(outside.items())) or "none"))
    if outside:
        misses.append(f"swapped cells differ on {len(outside)} layers beyond the Vt layers")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
