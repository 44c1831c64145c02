#!/usr/bin/env python3
# ==============================================================
# drc_windows.py  Distinct DRC windows over sign-off runs
# ==============================================================
"""Counts the distinct windows that the sign-off DRC check ran on over
several runs of one level, drawn with different seeds. A window's file holds
every shape that touches the window, so two runs share a window when its
files have the same extent on every layer. The judged marker count of each run
is its drc_violations figure.

With --map, each window is also placed on the die's grid of 10 um windows
(equal columns and rows over the outline, as many as 10 um windows need), and
the windows that no run drew are drawn as a map with north up. A window's file
reaches 0.6 um past its cell of the grid, and a standard cell that crosses that
edge is kept whole. A window is therefore placed at the one cell whose reach
holds all but a few of its shapes, or, where two do, at the one that leaves
fewer outside, and the script fails on a file that fits no cell or two cells
equally."""

import argparse
import glob
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)
WINDOW_UM = 10.0

# A layer wider than this many windows is a rail or strap, not local
LOCAL_SPAN = 2

# Reach of a window's file past its cell, with a margin for rounding
REACH_UM = 0.6 + 0.05

# Whole cells across the reach leave at most this share of shapes outside it
STRAY_SHARE = 0.01


def fail(message):
    sys.exit(f"drc_windows: {message}")


# --------------------------------------------------------------
# Window files
# --------------------------------------------------------------

def read_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents, outline = [], None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            outline = box
            continue
        extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not extents:
        fail(f"no shapes in {path}")
    return tuple(sorted(extents)), outline, layout


def grid(outline, dbu):
    width, height = outline.width() * dbu, outline.height() * dbu
    return math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)


def strays(layout, axis, low, high, limit):
    top = layout.top_cell()
    far = top.bbox().enlarged(1, 1)

    # Search boxes beyond each end, left out where the file has nothing
    sides = []
    if axis == 0:
        if low - 1 >= far.left:
            sides.append(db.Box(far.left, far.bottom, low - 1, far.top))
        if high + 1 <= far.right:
            sides.append(db.Box(high + 1, far.bottom, far.right, far.top))
    else:
        if low - 1 >= far.bottom:
            sides.append(db.Box(far.left, far.bottom, far.right, low - 1))
        if high + 1 <= far.top:
            sides.append(db.Box(far.left, high + 1, far.right, far.top))

    # Shapes wholly outside, up to one past the limit
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for side in sides:
            for shape in top.shapes(index).each_touching(side):
                box = shape.bbox()
                first, last = (box.left, box.right) if axis == 0 else (box.bottom, box.top)
                if last < low or first > high:
                    count += 1
                    if count > limit:
                        return count
    return count


def place(path, layout, extents, outline):
    dbu = layout.dbu
    if outline is None:
        fail(f"{path} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    columns, lines = grid(outline, dbu)
    pitch_x, pitch_y = outline.width() / columns, outline.height() / lines

    # Median centre of the local layers on each axis
    xs = [(left + right) / 2 for _, _, left, _, right, _ in extents if right - left < LOCAL_SPAN * pitch_x]
    ys = [(bottom + top) / 2 for _, _, _, bottom, _, top in extents if top - bottom < LOCAL_SPAN * pitch_y]
    if not xs or not ys:
        fail(f"{path} has no local layer to place it by")
    x, y = statistics.median(xs), statistics.median(ys)
    column = min(columns - 1, max(0, int((x - outline.left) // pitch_x)))
    line = min(lines - 1, max(0, int((y - outline.bottom) // pitch_y)))

    # Fit the grid cells beside that centre
    top = layout.top_cell()
    if top.child_cells():
        top.flatten(True)
    total = sum(top.shapes(index).size() for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) != BOUNDARY)
    limit = int(STRAY_SHARE * total)
    reach = REACH_UM / dbu
    square = []
    for axis, name, seed, count, origin, pitch in ((0, "column", column, columns, outline.left, pitch_x),
                                                   (1, "line", line, lines, outline.bottom, pitch_y)):
        found = {}
        for candidate in range(max(0, seed - 1), min(count, seed + 2)):
            low = round(origin + candidate * pitch - reach)
            high = round(origin + (candidate + 1) * pitch + reach)
            found[candidate] = strays(layout, axis, low, high, limit)
        fits = [candidate for candidate, number in found.items() if number <= limit]
        # Where a sparse window fits two cells, the one that leaves fewer
        # shapes outside is its own, unless both leave as many
        if len(fits) > 1:
            fewest = min(found[candidate] for candidate in fits)
            fits = [candidate for candidate in fits if found[candidate] == fewest]
        if len(fits) != 1:
            tried = ", ".join(f"{name} {candidate} leaves {number if number <= limit else f'over {limit}'}"
                              for candidate, number in found.items())
            fail(f"{path} fits {len(fits)} {name}s near {x * dbu:.1f} {y * dbu:.1f} um "
                 f"({tried} of {total} shapes outside, at most {limit} allowed)")
        square.append(fits[0])
    return tuple(square)


# --------------------------------------------------------------
# Map of unchecked windows
# --------------------------------------------------------------

def print_map(places, shape, outline, dbu):
    columns, lines = shape
    unchecked = [(column, line) for column in range(columns) for line in range(lines) if (column, line) not in places]
    print(f"unchecked windows {len(unchecked)} of {columns * lines}, "
          f"grid {columns} x {lines} of {outline.width() * dbu / columns:.2f} x {outline.height() * dbu / lines:.2f} um")
    print("map, north up, '#' checked, '.' unchecked")
    for line in reversed(range(lines)):
        row = "".join("#" if (column, line) in places else "." for column in range(columns))
        print(f"  line {line:3d}  {row}")
    for column, line in unchecked:
        left = (outline.left + column * outline.width() / columns) * dbu
        bottom = (outline.bottom + line * outline.height() / lines) * dbu
        print(f"unchecked column {column:3d} line {line:3d}  x {left:8.2f}  y {bottom:8.2f} um")


# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one level")
    parser.add_argument("--map", action="store_true", help="place the windows and map those not drawn")
    arguments = parser.parse_args()

    seen, places, die = set(), {}, None
    for run in arguments.runs:
        report = Path(run) / "report.json"
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not report.exists() or not files:
            fail(f"{run} has no report.json or no window files")
        figure = json.loads(report.read_text())["figures"].get("drc_violations")
        if figure is None:
            fail(f"{run} has no drc_violations figure")

        centres = set()
        for path in files:
            extents, outline, layout = read_window(path)
            centres.add(extents)
            if not arguments.map:
                continue
            if die is None:
                die = (outline, layout.dbu)
            elif outline != die[0]:
                fail(f"{path} has another die outline than the first run")
            square = place(path, layout, extents, outline)
            if places.setdefault(square, extents) != extents:
                fail(f"{path} and another window file differ at column {square[0]} line {square[1]}")
        if len(centres) != len(files):
            fail(f"{run} gives {len(centres)} distinct windows for {len(files)} windows")

        new = len(centres - seen)
        seen |= centres
        value = figure["value"] if isinstance(figure, dict) else figure
        print(f"{run:60s} windows {len(files):5d}  new {new:5d}  markers judged {value}")
    print(f"distinct windows {len(seen)}")

    if arguments.map:
        if len(places) != len(seen):
            fail(f"{len(seen)} distinct windows take {len(places)} places")
        print_map(places, grid(*die), *die)


if __name__ == "__main__":
    main()
