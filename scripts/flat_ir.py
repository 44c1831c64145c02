#!/usr/bin/env python3
# ==============================================================
# flat_ir.py  Flat static IR drop of the tiles and spine
# ==============================================================
"""The flat drop is built from the two sign-off analyses, because static IR
drop is linear in the current. At every point of a tile it is the top's drop
at the tile's supply node, where the top analysis draws the tile's power,
plus the tile's own drop from its pins to that point. Elsewhere it is the
top's drop. Both analyses draw the power of the sign-off workload, so the sum
is scaled by 1.25 and held to 3 % of the supply on each rail.

Left out: the spread of the top's drop across a tile's pins, since the top
analysis feeds each tile at one node, and any difference between the tiles'
own drops, since the one tile map stands for all eight. Each map is the worst
node in every square micron, which overstates the sum a little."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

from check_floorplan_top import read_def, read_lefs

ROOT = Path(__file__).resolve().parent.parent

LOAD_SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
PIXEL_UM = 1.0
TILES = [f"u_tile_{index}" for index in range(8)]


# --------------------------------------------------------------
# Sign-off drop maps
# --------------------------------------------------------------

def supply_volts(folder):
    log = Path(folder) / "VDD.log"
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    if not found:
        raise ValueError(f"{log} gives no supply voltage")
    return float(found.group(1))


def read_drops(path, rail, volts):
    """Node instances, positions and drops in volts of one rail."""
    instances, xs, ys, drops = [], [], [], []
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        for row in rows:
            voltage = float(row["Voltage"])
            instances.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not drops:
        raise ValueError(f"{path} holds no nodes")
    return numpy.array(instances), numpy.array(xs), numpy.array(ys), numpy.array(drops)


def raster(xs, ys, drops, width, height, pixel=PIXEL_UM):
    """Worst drop in each pixel, with empty pixels taken from the nearest filled one."""
    columns = int(numpy.ceil(width / pixel))
    rows = int(numpy.ceil(height / pixel))
    column = numpy.clip((xs / pixel).astype(int), 0, columns - 1)
    row = numpy.clip((ys / pixel).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drops)
    grid = flat.reshape(rows, columns)
    grid[numpy.isinf(grid)] = numpy.nan
    while numpy.isnan(grid).any():
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        filled[numpy.isinf(filled)] = numpy.nan
        empty = numpy.isnan(grid)
        if numpy.isnan(filled[empty]).all():
            raise ValueError("drop map has no nodes")
        grid[empty] = filled[empty]
    return grid


# --------------------------------------------------------------
# Placement of the tile maps
# --------------------------------------------------------------

def oriented(tile_map, orientation):
    if orientation == "N":
        return tile_map
    if orientation == "FS":
        return tile_map[::-1, :]
    if orientation == "FN":
        return tile_map[:, ::-1]
    if orientation == "S":
        return tile_map[::-1, ::-1]
    raise ValueError(f"tile orientation {orientation} is not handled")


def flat_map(top_map, tile_map, placements, tile_drops):
    flat = top_map.copy()
    rows, columns = tile_map.shape
    for name, (x, y, orientation) in placements.items():
        column = int(round(x / PIXEL_UM))
        row = int(round(y / PIXEL_UM))
        window = flat[row:row + rows, column:column + columns]
        if window.shape != tile_map.shape:
            raise ValueError(f"{name} at ({x:.1f}, {y:.1f}) lies outside the top map")
        window[:, :] = tile_drops[name] + oriented(tile_map, orientation)
    return flat


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def read_layout(top_def, tile_lef):
    """Die box, tile placements relative to the die corner and tile size, in microns."""
    _, masters = read_lefs([tile_lef])
    design = read_def(top_def)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    placements = {}
    for name in TILES:
        tile = design["components"].get(name)
        if tile is None:
            raise ValueError(f"{top_def} has no {name}")
        placements[name] = (tile["at"][0] / dbu - die[0], tile["at"][1] / dbu - die[1], tile["orient"])
    tile_size = masters[design["components"]["u_tile_0"]["master"]]["size"]
    return die, placements, tile_size


def flat_drop(top_ir, tile_ir, rail, volts, die, placements, tile_size):
    """Flat map at the scaled load, the top map, the tile map and each tile's supply node drop."""
    instances, xs, ys, drops = read_drops(Path(top_ir) / f"{rail}.voltage.csv", rail, volts)
    top_map = raster(xs - die[0], ys - die[1], drops, die[2] - die[0], die[3] - die[1])
    tile_drops = {}
    for name in TILES:
        if not (instances == name).any():
            raise ValueError(f"the top analysis has no {rail} node of {name}")
        tile_drops[name] = drops[instances == name].max()
    _, xs, ys, drops = read_drops(Path(tile_ir) / f"{rail}.voltage.csv", rail, volts)
    tile_map = raster(xs, ys, drops, *tile_size)
    flat = LOAD_SCALE * flat_map(top_map, tile_map, placements, tile_drops)
    return flat, top_map, tile_map, tile_drops


# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

def write_png(path, grid, top_value):
    """Drop map from blue (none) to red (the limit), north up."""
    level = numpy.clip(grid / top_value, 0.0, 1.0)[::-1, :]
    red = (255 * level).astype(numpy.uint8)
    green = (255 * (1.0 - numpy.abs(2.0 * level - 1.0))).astype(numpy.uint8)
    blue = (255 * (1.0 - level)).astype(numpy.uint8)
    pixels = numpy.stack([red, green, blue], axis=2).repeat(2, axis=0).repeat(2, axis=1)
    height, width, _ = pixels.shape
    lines = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(lines, 6)) + chunk(b"IEND", b""))


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the top and its tiles.")
    parser.add_argument("--top-ir", default=os.environ.get("TOP_IR", "build/signoff/wmc_top/ir"))
    parser.add_argument("--tile-ir", default=os.environ.get("TILE_IR", "build/signoff/wmc_tile/ir"))
    parser.add_argument("--top-def", default=os.environ.get("TOP_DEF", "build/wmc_top/7_final.def"))
    parser.add_argument("--tile-lef", default=os.environ.get("TILE_LEF", "build/wmc_tile/wmc_tile.lef"))
    parser.add_argument("--out", default=os.environ.get("FLAT_IR_OUT", "build/own_checks/ir"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    try:
        die, placements, tile_size = read_layout(arguments.top_def, arguments.tile_lef)
        volts = supply_volts(arguments.top_ir)
        tile_volts = supply_volts(arguments.tile_ir)
        if abs(volts - tile_volts) > 1e-6:
            raise ValueError(f"top supply {volts} V and tile supply {tile_volts} V differ")
    except (OSError, ValueError, KeyError) as error:
        print(f"FLAT IR FAIL: {error}")
        return 1

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    limit = LIMIT_PCT / 100.0 * volts
    print(f"method: top sign-off drop plus tile sign-off drop at each tile position, times {LOAD_SCALE}")
    print(f"{'rail':<5} {'top %':>7} {'tiles %':>8} {'tile %':>7} {'flat %':>7} {'limit %':>8}  worst at (um)")
    misses = []
    for rail in RAILS:
        try:
            flat, top_map, tile_map, tile_drops = flat_drop(arguments.top_ir, arguments.tile_ir, rail, volts,
                                                            die, placements, tile_size)
        except (OSError, ValueError, KeyError) as error:
            print(f"{rail:<5} not analysed: {error}")
            misses.append(rail)
            continue
        row, column = numpy.unravel_index(numpy.argmax(flat), flat.shape)
        worst = flat[row, column]
        print(f"{rail:<5} {100 * LOAD_SCALE * top_map.max() / volts:7.2f}"
              f" {100 * LOAD_SCALE * max(tile_drops.values()) / volts:8.2f} {100 * LOAD_SCALE * tile_map.max() / volts:7.2f}"
              f" {100 * worst / volts:7.2f} {LIMIT_PCT:8.1f}  ({column * PIXEL_UM + die[0]:.0f}, {row * PIXEL_UM + die[1]:.0f})")
        write_png(Path(arguments.out) / f"{rail}.flat_ir.png", flat, limit)
        if worst > limit:
            misses.append(rail)

    if misses:
        print(f"FLAT IR FAIL: {', '.join(misses)}")
        return 1
    print(f"FLAT IR PASS: every rail within {LIMIT_PCT} % at {LOAD_SCALE} times the load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
