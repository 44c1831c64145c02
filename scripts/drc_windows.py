#!/usr/bin/env python3
# ==============================================================
# drc_windows.py  Distinct DRC windows over sign-off runs
# ==============================================================
"""Counts the distinct windows that the sign-off DRC check ran on over
several runs of one level, drawn with different seeds. A window's file holds
every shape that touches the window, so two runs share a window when its
files have the same extent on every layer. The judged marker count of each run
is its drc_violations figure."""

import argparse
import glob
import json
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if (info.layer, info.datatype) == BOUNDARY or box.empty():
            continue
        extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not extents:
        sys.exit(f"drc_windows: no shapes in {path}")
    return tuple(sorted(extents))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one level")
    arguments = parser.parse_args()

    seen = set()
    for run in arguments.runs:
        report = Path(run) / "report.json"
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not report.exists() or not files:
            sys.exit(f"drc_windows: {run} has no report.json or no window files")
        figure = json.loads(report.read_text())["figures"].get("drc_violations")
        if figure is None:
            sys.exit(f"drc_windows: {run} has no drc_violations figure")
        centres = {window_key(path) for path in files}
        if len(centres) != len(files):
            sys.exit(f"drc_windows: {run} gives {len(centres)} distinct windows for {len(files)} windows")
        new = len(centres - seen)
        seen |= centres
        value = figure["value"] if isinstance(figure, dict) else figure
        print(f"{run:60s} windows {len(files):5d}  new {new:5d}  markers judged {value}")
    print(f"distinct windows {len(seen)}")


if __name__ == "__main__":
    main()
