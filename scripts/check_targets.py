#!/usr/bin/env python3
# ==============================================================
# check_targets.py  Flavour, utilization and channel targets
# ==============================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import check_floorplan
import check_floorplan_top

ROOT = Path(__file__).resolve().parent.parent

SLVT_MAX_PCT = 32.0
TILE_UTILIZATION_PCT = 52.0
TILE_UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = check_floorplan_top.CHANNEL_MAX
TILE_COUNT = 8

INSTANCE = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\s")
TILE_INSTANCE = re.compile(r"^\s*wmc_tile\s")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


# --------------------------------------------------------------
# Cell flavours
# --------------------------------------------------------------

def count_flavours(netlist):
    """Logic and physical cells of one netlist by flavour, and its tile instances."""
    flavours = Counter()
    physical = Counter()
    tiles = 0
    with open(netlist) as lines:
        for line in lines:
            found = INSTANCE.match(line)
            if found:
                if found.group(1).startswith(PHYSICAL):
                    physical[found.group(2)] += 1
                else:
                    flavours[found.group(2)] += 1
            elif TILE_INSTANCE.match(line):
                tiles += 1
    if not flavours:
        raise ValueError(f"{netlist} holds no ASAP7 cells")
    return flavours, physical, tiles


def slvt_share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


# The share counts logic cells, which carry the paths. The share of all
# standard cells, fill, decap and taps included, is given beside it.
def check_flavours(report, tile_netlist, top_netlist):
    tile, tile_physical, _ = count_flavours(tile_netlist)
    top, top_physical, tiles = count_flavours(top_netlist)
    if tiles != TILE_COUNT:
        raise ValueError(f"{top_netlist} holds {tiles} tiles, not {TILE_COUNT}")
    block = top + Counter({flavour: TILE_COUNT * count for flavour, count in tile.items()})
    for label, flavours, physical, netlist in (("wmc_tile", tile, tile_physical, tile_netlist),
                                               ("wmc_top", top, top_physical, top_netlist)):
        every = flavours + physical
        print(f"      {label:<8} {sum(flavours.values()):>8} cells  LVT {flavours['L']:>7}  RVT {flavours['R']:>7}"
              f"  SLVT {flavours['SL']:>7}  {slvt_share(flavours):5.1f} % SLVT,"
              f" {slvt_share(every):5.1f} % of {sum(every.values())} with fill and taps ({netlist})")
    every = top + top_physical + Counter({flavour: TILE_COUNT * count
                                          for flavour, count in (tile + tile_physical).items()})
    share = slvt_share(block)
    report.check(share <= SLVT_MAX_PCT, "SLVT share",
                 f"{share:.1f} % of {sum(block.values())} cells in the block (limit {SLVT_MAX_PCT:.0f} %),"
                 f" {slvt_share(every):.1f} % of {sum(every.values())} with fill and taps")


# --------------------------------------------------------------
# Tile utilization
# --------------------------------------------------------------

def check_tile_utilization(report, tile_def):
    settings = check_floorplan.read_settings(check_floorplan.PLATFORM)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
    sizes = check_floorplan.read_macro_sizes(lefs)
    design = check_floorplan.read_def(tile_def)
    if not design.rows or not design.components:
        raise ValueError(f"{tile_def} has no rows or no components")
    check_floorplan.check_utilization(report, design, sizes, TILE_UTILIZATION_PCT, TILE_UTILIZATION_TOLERANCE)


# --------------------------------------------------------------
# Channels between tiles
# --------------------------------------------------------------

def check_channels(report, top_def, tile_lef):
    _, masters = check_floorplan_top.read_lefs([tile_lef])
    design = check_floorplan_top.read_def(top_def)
    dbu = design["dbu"]
    widths = []
    for row in (check_floorplan_top.NORTH_TILES, check_floorplan_top.SOUTH_TILES):
        boxes = []
        for name in row:
            if name not in design["components"]:
                raise ValueError(f"{top_def} has no {name}")
            tile = design["components"][name]
            if tile["master"] not in masters:
                raise ValueError(f"{tile_lef} has no macro {tile['master']}")
            width, _ = masters[tile["master"]]["size"]
            left = tile["at"][0] / dbu
            boxes.append((left, left + width))
        boxes.sort()
        widths += [east[0] - west[1] for west, east in zip(boxes, boxes[1:])]
    worst = max(widths)
    report.check(worst <= CHANNEL_MAX_UM + 1e-6 and min(widths) >= 0, "channels",
                 f"{len(widths)} channels from {min(widths):.2f} to {worst:.2f} um (limit {CHANNEL_MAX_UM:.0f} um)")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the targets that sign-off does not measure.")
    parser.add_argument("--tile-netlist", default=os.environ.get("TILE_NETLIST", "build/wmc_tile/7_final.v"))
    parser.add_argument("--tile-def", default=os.environ.get("TILE_DEF", "build/wmc_tile/7_final.def"))
    parser.add_argument("--tile-lef", default=os.environ.get("TILE_LEF", "build/wmc_tile/wmc_tile.lef"))
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/wmc_top/7_final.v"))
    parser.add_argument("--top-def", default=os.environ.get("TOP_DEF", "build/wmc_top/7_final.def"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    report = check_floorplan.Report()
    steps = (
        ("SLVT share", lambda: check_flavours(report, arguments.tile_netlist, arguments.top_netlist)),
        ("utilization", lambda: check_tile_utilization(report, arguments.tile_def)),
        ("channels", lambda: check_channels(report, arguments.top_def, arguments.tile_lef)),
    )
    # A target that cannot be measured counts as a miss
    for label, step in steps:
        try:
            step()
        except (OSError, ValueError, KeyError, IndexError) as error:
            report.check(False, label, f"not measured: {error}")

    if report.misses:
        print(f"targets: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print("targets: SLVT share, tile utilization and channels met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
