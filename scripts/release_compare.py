#!/usr/bin/env python3
# ==============================================================
# release_compare.py  Sign-off figures of two releases side by side
# ==============================================================
"""Reads the whole sign-off runs (report.json) of both levels of one or two
builds, and each build's hold-buffer tables (hold_classes.rpt), and prints a
table of the figures that the releases are compared on. A build given as
NAME=BUILD:TOP takes its top level from the folders named TOP (an ECO's
sign-off run and layout), and its frozen figures are added, and
NAME=BUILD:TOP:TILE its tile from those named TILE (a speed grade's). With --after alone,
the one build's figures are printed, for a release whose earlier build is no
longer at hand and whose figures stand in its run record. A missing file or
figure fails the run."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("wmc_tile", "wmc_top")

FIGURES = [
    ("die (um)", lambda f: f"{f['die_width_um']:.3f} x {f['die_height_um']:.3f}"),
    ("die area (um2)", lambda f: f"{f['die_area_um2']:,.0f}"),
    ("core area (um2)", lambda f: f"{f['core_area_um2']:,.0f}"),
    ("utilization (%)", lambda f: f"{f['utilisation_pct']:.1f}"),
    ("cell area (um2)", lambda f: f"{f['cell_area_um2']:,.1f}"),
    ("placed instances", lambda f: f"{f['placed_cells']:,}"),
    ("power at the window (mW)", lambda f: f"{f['power_mw']:.2f}"),
    ("leakage (mW)", lambda f: f"{f['leakage_power_mw']:.3f}"),
    ("static IR, worst rail (%)", lambda f: f"{f['ir_drop_pct']:.2f}"),
    ("wire length (um)", lambda f: f"{f['wire_length_um']:,.0f}"),
]
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        FIGURES.append((f"{check} {mode} SS/TT/FF (ps)",
                        lambda f, mode=mode, check=check: "/".join(
                            f"{1000 * f[f'{check}_slack_{mode}_{corner}_ns']:.1f}" for corner in ("SS", "TT", "FF"))))


FROZEN = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def hold_buffers(build, level):
    text = (Path(build) / level / "reports" / "hold_classes.rpt").read_text()
    found = re.search(r"^hold buffers (\d+)", text, re.M)
    if not found:
        raise ValueError(f"{build}/{level}: no hold buffer count")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", help="NAME=BUILD folder of the first release")
    parser.add_argument("--after", required=True, help="NAME=BUILD folder of the second release")
    arguments = parser.parse_args()
    builds = []
    for item in (arguments.before, arguments.after):
        if item:
            name, build = item.split("=", 1)
            build, _, folders = build.partition(":")
            top, _, tile = folders.partition(":")
            builds.append((name, build, top or "wmc_top", tile or "wmc_tile"))

    columns = []
    for level in LEVELS:
        for name, build, top, tile in builds:
            folder = top if level == "wmc_top" else tile
            figures = json.loads((Path(build) / "signoff" / folder / "report.json").read_text())["figures"]
            values = [render(figures) for _, render in FIGURES]
            values.insert(5, f"{hold_buffers(build, folder):,}")
            values += [f"{figures[key]:,}" if key in figures else "-" for key in FROZEN]
            columns.append((f"{level} {name}", values))
    labels = [label for label, _ in FIGURES]
    labels.insert(5, "hold buffers")
    labels += [key.replace("_", " ") for key in FROZEN]
    widths = [max(len(label) for label in labels + ["Figure"])] + [
        max(len(title), *(len(value) for value in values)) for title, values in columns]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Figure"] + [title for title, _ in columns], widths)))
    print(rule)
    for index, label in enumerate(labels):
        cells = [label] + [values[index] for _, values in columns]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
