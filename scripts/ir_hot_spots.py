#!/usr/bin/env python3
# ==============================================================
# ir_hot_spots.py  Worst drop spots of a sign-off IR run
# ==============================================================
"""Usage: ir_hot_spots.py RUN_FOLDER [--sources TOML] [--spots N]

Lists the worst spots of each supply rail from a sign-off run that has
its power and ir checks: the worst node, the nearest straps of the rail
on each layer above M4, the nearest feed point, and the cells and the
power within a few microns. Spots lie at least SPOT_SPACING apart, and
--region keeps them inside a box. The
hot-spot record quotes it. Coordinates are those of the run's own
database, in um from its origin."""

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from check_floorplan_top import parse_section
from flat_ir import read_drops, supply_volts

RAILS = ("VDD", "VSS")
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
SPOT_SPACING = 20.0
NEIGHBOURHOOD = 5.0

# Shorter supply shapes are via landings and stubs, not straps
STRAP_LENGTH = 5.0


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def read_straps(def_path):
    """Supply straps of each rail from the run's DEF, as boxes in um."""
    design = {"special": [], "routes": []}
    body, inside, dbu = [], False, None
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "SPECIALNETS":
            inside = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif inside:
            body.append(line.strip())
    if dbu is None or not body:
        raise ValueError(f"{def_path} has no units or no supply wiring")
    parse_section(design, "SPECIALNETS", body)
    straps = {rail: {layer: [] for layer in STRAP_LAYERS} for rail in RAILS}
    for net, layer, box in design["special"]:
        width, height = box[2] - box[0], box[3] - box[1]
        if net in straps and layer in STRAP_LAYERS and min(width, height) > 0 \
                and max(width, height) >= STRAP_LENGTH * dbu:
            straps[net][layer].append([value / dbu for value in box])
    return straps


def read_power(path):
    power = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        raise ValueError(f"{path} lists no instance")
    return power


def read_sources(path):
    text = tomllib.loads(Path(path).read_text())
    return {rail: [(x, y) for _, x, y in text["power"]["sources"][rail]] for rail in RAILS}


# --------------------------------------------------------------
# Spots
# --------------------------------------------------------------

def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def nearest_straps(x, y, straps):
    found = []
    for layer, boxes in straps.items():
        if not boxes:
            continue
        box = min(boxes, key=lambda candidate: distance_to_box(x, y, candidate))
        across_x = box[2] - box[0] < box[3] - box[1]
        centre = (box[0] + box[2]) / 2 if across_x else (box[1] + box[3]) / 2
        found.append(f"{layer} {'x' if across_x else 'y'} {centre:.2f} ({distance_to_box(x, y, box):.1f} um)")
    return ", ".join(found) if found else "none"


def kind(name, cell):
    if name.startswith("clkbuf"):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if "$_DFF" in name or cell.startswith(("SDF", "DFF")):
        return f"flops of {name.split('.')[0]}"
    return "other logic"


def pick_spots(xs, ys, drops, count):
    chosen = []
    for index in sorted(range(len(drops)), key=lambda item: -drops[item]):
        if all(math.hypot(xs[index] - xs[other], ys[index] - ys[other]) >= SPOT_SPACING for other in chosen):
            chosen.append(index)
            if len(chosen) == count:
                break
    return chosen


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst drop spots of a sign-off IR run.")
    parser.add_argument("run", help="sign-off output folder with ir/, power/ and layout/")
    parser.add_argument("--sources", help="feed points of the run's configuration (TOML)")
    parser.add_argument("--spots", type=int, default=3)
    parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="only nodes inside this box, in um")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        volts = supply_volts(run / "ir")
        straps = read_straps(run / "layout" / "final.def")
        power = read_power(run / "power" / "instances.tsv")
        sources = read_sources(arguments.sources) if arguments.sources else None
        for rail in RAILS:
            instances, xs, ys, drops = read_drops(run / "ir" / f"{rail}.voltage.csv", rail, volts)
            if arguments.region:
                x0, y0, x1, y1 = arguments.region
                inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
                if not inside.any():
                    raise ValueError(f"no {rail} node inside the region")
                instances, xs, ys, drops = instances[inside], xs[inside], ys[inside], drops[inside]
            print(f"{rail}  worst {1000 * drops.max():.2f} mV ({100 * drops.max() / volts:.2f} %)")
            for rank, index in enumerate(pick_spots(xs, ys, drops, arguments.spots), 1):
                x, y, name = xs[index], ys[index], instances[index]
                near = [other for other in range(len(xs))
                        if abs(xs[other] - x) <= NEIGHBOURHOOD and abs(ys[other] - y) <= NEIGHBOURHOOD]
                kinds = Counter()
                watts = 0.0
                clock_cells = []
                for other in set(instances[near]):
                    cell, watt = power.get(other, ("", 0.0))
                    if cell.startswith(("FILLER", "DECAP", "TAP")) or other.startswith(("FILLER", "TAP")):
                        continue
                    kinds[kind(other, cell)] += 1
                    watts += watt
                    if other.startswith("clkbuf") or cell.startswith("ICG"):
                        clock_cells.append(other)
                print(f"  spot {rank}  ({x:.1f}, {y:.1f})  {1000 * drops[index]:.2f} mV "
                      f"({100 * drops[index] / volts:.2f} %)  {name} {power.get(name, ('?',))[0]}")
                print(f"    straps   {nearest_straps(x, y, straps[rail])}")
                if sources:
                    feed = min(sources[rail], key=lambda point: math.hypot(point[0] - x, point[1] - y))
                    print(f"    feed     ({feed[0]:.1f}, {feed[1]:.1f}), "
                          f"{math.hypot(feed[0] - x, feed[1] - y):.1f} um")
                print(f"    {2 * NEIGHBOURHOOD:g} um square  {sum(kinds.values())} cells, {1000 * watts:.3f} mW: "
                      + ", ".join(f"{count} {label}" for label, count in kinds.most_common(5)))
                if clock_cells:
                    print(f"    clock    {' '.join(sorted(clock_cells)[:12])}"
                          + (f" and {len(clock_cells) - 12} more" if len(clock_cells) > 12 else ""))
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_hot_spots: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
