#!/usr/bin/env python3
# ==============================================================
# ir_map.py  Static IR drop maps of the tile and the block
# ==============================================================
"""Draws one rail's static IR drop as a PNG, either for a tile from its own
sign-off analysis ("tile") or flat across the block from the sum that
flat_ir.py checks ("flat"). Every input is named on the command line, so the
same maps can be drawn from any pair of result folders. Exit status 1 means
that an input was missing or could not be read, and no map was written."""

import argparse
import io
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy

from flat_ir import LIMIT_PCT, LOAD_SCALE, PIXEL_UM, flat_drop, raster, read_drops, read_layout, supply_volts

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    from matplotlib.lines import Line2D
    from matplotlib.patches import Circle, Patch, Rectangle
    from PIL import Image
except ImportError:
    pyplot = None

TILE_PIXEL_UM = 0.5
BUMP_GAP_UM = 10.0
SCALE_STEPS = (1.0, 1.2, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0)

OUTLINE_COLOUR = "white"
BUMP_COLOUR = "#00e5ff"
KEEP_OUT_COLOUR = "#7cff6b"
WORST_COLOUR = "#ff2a6d"


# --------------------------------------------------------------
# DEF outline, supply pins and keep-outs
# --------------------------------------------------------------

def pin_box(box, at, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (-x1, -y1, -x0, -y0)
    elif orientation == "FN":
        corners = (-x1, y0, -x0, y1)
    elif orientation == "FS":
        corners = (x0, -y1, x1, -y0)
    else:
        raise ValueError(f"pin orientation {orientation} is not handled")
    return (corners[0] + at[0], corners[1] + at[1], corners[2] + at[0], corners[3] + at[1])


def read_outline(path):
    """Die box, supply pin shapes of each net and keep-outs, in microns.

    A keep-out is a placement blockage that also blocks routing, which
    leaves out the fences that only keep cells out of a channel."""
    dbu = None
    die = None
    pins = {}
    placement = []
    routing = {}
    section = None
    text = []
    ended = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            elif words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        text.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(text)
        text = []
        numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
        if section == "BLOCKAGES":
            box = tuple(numbers[:4])
            if " PLACEMENT " in f" {statement} ":
                placement.append(box)
            elif " LAYER " in f" {statement} ":
                routing.setdefault(box, []).append(statement.split("LAYER", 1)[1].split()[0])
        elif "+ USE POWER" in statement or "+ USE GROUND" in statement:
            net = re.search(r"\+ NET (\S+)", statement)
            at = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not net or not at:
                raise ValueError(f"{path}: supply pin without net or placement: {statement[:80]}")
            origin = (int(at.group(1)), int(at.group(2)))
            for found in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = pin_box([int(value) for value in found.groups()[1:]], origin, at.group(3))
                pins.setdefault(net.group(1), []).append((found.group(1), box))
    if dbu is None or die is None or len(die) < 4:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if not ended:
        raise ValueError(f"{path} has no END DESIGN, so it may be cut short")

    def microns(box):
        return tuple(value / dbu for value in box)

    return {
        "die": microns(die),
        "pins": {net: [(layer, microns(box)) for layer, box in shapes] for net, shapes in pins.items()},
        "keep_outs": [(microns(box), routing[box]) for box in placement if box in routing],
    }


# --------------------------------------------------------------
# Bumps
# --------------------------------------------------------------

def read_bumps(path, rail):
    """Bump pads of one rail as centre and radius, grouped from their feed points."""
    with open(path, "rb") as table:
        sources = tomllib.load(table)["power"]["sources"][rail]
    points = numpy.array([[float(point[1]), float(point[2])] for point in sources])
    if len(points) == 0:
        raise ValueError(f"{path} has no {rail} feed point")
    group = numpy.arange(len(points))
    changed = True
    while changed:
        changed = False
        for index in range(len(points)):
            near = numpy.hypot(*(points - points[index]).T) < BUMP_GAP_UM
            lowest = group[near].min()
            if (group[near] != lowest).any():
                group[near] = numpy.minimum(group[near], lowest)
                changed = True
    bumps = []
    for label in numpy.unique(group):
        members = points[group == label]
        low, high = members.min(axis=0), members.max(axis=0)
        bumps.append(((low + high) / 2, (high - low).max() / 2 + 2.0))
    return bumps


# --------------------------------------------------------------
# Analysis facts
# --------------------------------------------------------------

def analysed_watts(folder, rail):
    log = Path(folder) / f"{rail}.log"
    found = re.search(r"Total power\s*:\s*(\S+) W", log.read_text())
    if not found:
        raise ValueError(f"{log} gives no total power")
    return float(found.group(1))


def limit_from(path):
    with open(path, "rb") as table:
        return float(tomllib.load(table)["limits"]["ir_drop_pct"])


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    decade = 10.0 ** math.floor(math.log10(value))
    return next(step * decade for step in SCALE_STEPS if step * decade >= value * 1.0001)


# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

def label_offset(worst_x, worst_y, box, bumps, points_per_um):
    """Offset in points of the worst point's label, toward the die centre
    and, where both ways stay inside, away from the nearest bumps."""
    x0, y0, x1, y1 = box
    across = -1 if worst_x > (x0 + x1) / 2 else 1
    choices = [(across * 30, 30), (across * 30, -30)]
    choices.sort(key=lambda offset: -offset[1] if worst_y > (y0 + y1) / 2 else offset[1])

    def crowding(offset):
        centre_x = worst_x + (offset[0] + across * 45) / points_per_um
        centre_y = worst_y + offset[1] / points_per_um
        inside = y0 + 0.06 * (y1 - y0) < centre_y < y1 - 0.06 * (y1 - y0)
        near = sum(1 for centre, radius in bumps
                   if abs(centre[0] - centre_x) < 60 / points_per_um + radius
                   and abs(centre[1] - centre_y) < 14 / points_per_um + radius)
        return (not inside, near)

    return min(choices, key=crowding)


def draw(path, grid, box, volts, title, subtitle, worst, limit_pct, full_scale_mv,
         outlines=(), bumps=(), strap_pins=(), keep_outs=()):
    drop_mv = 1000.0 * grid
    worst_x, worst_y, worst_volts, worst_place = worst
    worst_mv = 1000.0 * worst_volts
    worst_pct = 100.0 * worst_volts / volts
    scale_mv = full_scale_mv or nice_ceiling(worst_mv)
    x0, y0, x1, y1 = box
    wide = (x1 - x0) > 1.2 * (y1 - y0)
    size = (10.0, 8.9) if wide else (7.0, 9.8)
    figure, axes = pyplot.subplots(figsize=size, layout="constrained")

    image = axes.imshow(drop_mv, origin="lower", extent=(x0, x1, y0, y1), cmap="inferno",
                        vmin=0.0, vmax=scale_mv, interpolation="nearest")
    handles = []

    # Outlines and keep-outs
    for left, bottom, right, top in outlines:
        axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, fill=False,
                                 edgecolor=OUTLINE_COLOUR, linewidth=0.9))
    if outlines:
        handles.append(Patch(facecolor="0.25", edgecolor=OUTLINE_COLOUR, linewidth=1.5, label="tile outline"))
    for (left, bottom, right, top), _ in keep_outs:
        axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, fill=False, hatch="////",
                                 edgecolor=KEEP_OUT_COLOUR, linewidth=1.2))
        axes.annotate("sensor keep-out", ((left + right) / 2, top), xytext=(0, 3), textcoords="offset points",
                      ha="center", va="bottom", fontsize=8, color=KEEP_OUT_COLOUR)
    if keep_outs:
        layers = keep_outs[0][1]
        handles.append(Patch(facecolor="0.25", hatch="////", edgecolor=KEEP_OUT_COLOUR,
                             label=f"sensor keep-out (no cells, {layers[0]} to {layers[-1]})"))

    # Feed points
    for centre, radius in bumps:
        axes.add_patch(Circle(centre, radius, fill=False, edgecolor=BUMP_COLOUR, linewidth=1.0))
    if bumps:
        handles.append(Line2D([], [], linestyle="none", marker="o", markersize=9, markerfacecolor="none",
                              markeredgecolor=BUMP_COLOUR, label=f"bump feeding this rail ({len(bumps)})"))
    tick = 0.025 * (x1 - x0)
    for _, (left, bottom, right, top) in strap_pins:
        middle = (bottom + top) / 2
        axes.plot([left - tick, left], [middle, middle], color=BUMP_COLOUR, linewidth=1.6, clip_on=False)
        axes.plot([right, right + tick], [middle, middle], color=BUMP_COLOUR, linewidth=1.6, clip_on=False)
    if strap_pins:
        layers = ", ".join(sorted({layer for layer, _ in strap_pins}))
        handles.append(Line2D([], [], color=BUMP_COLOUR, linewidth=1.6,
                              label=f"supply pin strap ({len(strap_pins)} on {layers}), fed along its length"))

    margin = tick * 1.4 if strap_pins else 0.0
    axes.set_xlim(x0 - margin, x1 + margin)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    where = f"({worst_x:.1f}, {worst_y:.1f}) um, {worst_place}"
    axes.set_title(f"{title}\n{subtitle}\nworst {worst_mv:.2f} mV ({worst_pct:.2f} %) at {where}", fontsize=10.5)

    # Worst point
    axes.plot(worst_x, worst_y, marker="o", markersize=13, markerfacecolor="none",
              markeredgecolor=WORST_COLOUR, markeredgewidth=2.2)
    points_per_um = 72.0 * 0.9 * size[0] / (x1 - x0 + 2 * margin)
    offset = label_offset(worst_x, worst_y, box, bumps, points_per_um)
    axes.annotate(f"{worst_mv:.2f} mV ({worst_pct:.2f} %)", (worst_x, worst_y), xytext=offset,
                  textcoords="offset points", ha="left" if offset[0] > 0 else "right",
                  va="bottom" if offset[1] > 0 else "top", fontsize=9.5, color="black",
                  bbox={"boxstyle": "round,pad=0.3", "facecolor": "white", "edgecolor": WORST_COLOUR, "alpha": 0.9},
                  arrowprops={"arrowstyle": "-", "color": WORST_COLOUR, "linewidth": 1.4})
    handles.append(Line2D([], [], linestyle="none", marker="o", markersize=9, markerfacecolor="none",
                          markeredgecolor=WORST_COLOUR, markeredgewidth=2.0, label="worst point"))

    # Scale in mV and in percent of the supply
    bar = figure.colorbar(image, ax=axes, orientation="horizontal", fraction=0.045, pad=0.02, aspect=40)
    bar.set_label("IR drop (mV)")
    percent = bar.ax.secondary_xaxis("top", functions=(lambda mv: mv / (10.0 * volts),
                                                       lambda pct: pct * 10.0 * volts))
    percent.set_xlabel(f"IR drop (% of the {volts:.2f} V supply)")
    limit_mv = limit_pct * 10.0 * volts
    if limit_mv <= scale_mv:
        bar.ax.axvline(limit_mv, color=WORST_COLOUR, linewidth=2.0)
    bar.ax.axvline(worst_mv, color="white", linewidth=1.2, linestyle="--")

    figure.legend(handles=handles, loc="outside lower center", ncol=min(len(handles), 4),
                  fontsize=8.5, frameon=False)

    # A palette of 256 colours keeps each map under 100 kB. Octree
    # quantization keeps the small overlay colours that median cut merges
    # into the map.
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=100)
    pyplot.close(figure)
    buffer.seek(0)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Image.open(buffer).convert("RGB").quantize(colors=256, method=Image.Quantize.FASTOCTREE).save(path, optimize=True)


# --------------------------------------------------------------
# Maps
# --------------------------------------------------------------

def tile_map(arguments):
    volts = supply_volts(arguments.ir)
    outline = read_outline(arguments.def_file)
    x0, y0, x1, y1 = outline["die"]
    instances, xs, ys, drops = read_drops(Path(arguments.ir) / f"{arguments.rail}.voltage.csv", arguments.rail, volts)
    grid = raster(xs - x0, ys - y0, drops, x1 - x0, y1 - y0, TILE_PIXEL_UM)
    worst = int(numpy.argmax(drops))
    limit_pct = limit_from(arguments.limits) if arguments.limits else None
    pins = outline["pins"].get(arguments.rail, [])
    if not pins and not arguments.sources:
        raise ValueError(f"{arguments.def_file} has no {arguments.rail} supply pin")
    bumps = read_bumps(arguments.sources, arguments.rail) if arguments.sources else ()
    watts = analysed_watts(arguments.ir, arguments.rail)
    subtitle = f"Sign-off load {1000.0 * watts:.1f} mW, supply {volts:.2f} V"
    if limit_pct is not None:
        subtitle += f", limit {limit_pct:.1f} % ({limit_pct * 10.0 * volts:.1f} mV)"
    instance = instances[worst].replace("\\", "")
    draw(arguments.png, grid, outline["die"], volts, arguments.title, subtitle,
         (xs[worst], ys[worst], drops[worst], instance), math.inf if limit_pct is None else limit_pct,
         arguments.full_scale_mv, bumps=bumps, strap_pins=[] if bumps else pins, keep_outs=outline["keep_outs"])
    return drops[worst], volts, (xs[worst], ys[worst])


def flat_block_map(arguments):
    volts = supply_volts(arguments.top_ir)
    tile_volts = supply_volts(arguments.tile_ir)
    if abs(volts - tile_volts) > 1e-6:
        raise ValueError(f"top supply {volts} V and tile supply {tile_volts} V differ")
    die, placements, tile_size = read_layout(arguments.top_def, arguments.tile_lef)
    outline = read_outline(arguments.top_def)
    flat, _, _, _ = flat_drop(arguments.top_ir, arguments.tile_ir, arguments.rail, volts, die, placements, tile_size)
    bumps = read_bumps(arguments.sources, arguments.rail)
    tiles = {name: (die[0] + x, die[1] + y, die[0] + x + tile_size[0], die[1] + y + tile_size[1])
             for name, (x, y, _) in placements.items()}

    # Pixel centre of the worst drop. A pixel is the worst node in its square
    # micron, so one that touches a tile's edge is named after the tile.
    row, column = numpy.unravel_index(numpy.argmax(flat), flat.shape)
    worst_x = die[0] + (column + 0.5) * PIXEL_UM
    worst_y = die[1] + (row + 0.5) * PIXEL_UM
    half = 0.5 * PIXEL_UM
    place = next((name for name, (left, bottom, right, top) in tiles.items()
                  if left - half <= worst_x <= right + half and bottom - half <= worst_y <= top + half), "spine")

    top_watts = analysed_watts(arguments.top_ir, arguments.rail)
    tile_watts = analysed_watts(arguments.tile_ir, arguments.rail)
    subtitle = (f"{LOAD_SCALE:g} x the sign-off load (block {1000.0 * top_watts:.0f} mW,"
                f" tile {1000.0 * tile_watts:.1f} mW), supply {volts:.2f} V, limit {LIMIT_PCT:.1f} % ({LIMIT_PCT * 10.0 * volts:.1f} mV)")
    draw(arguments.png, flat, die, volts, arguments.title, subtitle, (worst_x, worst_y, flat[row, column], place),
         LIMIT_PCT, arguments.full_scale_mv, outlines=list(tiles.values()), bumps=bumps,
         keep_outs=outline["keep_outs"])
    return flat[row, column], volts, (worst_x, worst_y)


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of one rail.")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", required=True, help="first title line, naming the level, state and run")
    parser.add_argument("--full-scale-mv", type=float, help="top of the colour scale, so that maps compare")
    levels = parser.add_subparsers(dest="level", required=True)
    tile = levels.add_parser("tile", help="a tile from its own sign-off analysis")
    tile.add_argument("--ir", required=True, help="sign-off IR folder of the tile")
    tile.add_argument("--def", dest="def_file", required=True, help="routed DEF of the tile")
    tile.add_argument("--limits", help="limits file whose ir_drop_pct is drawn on the scale")
    tile.add_argument("--sources", help="feed points, where they are not the DEF's supply pins")
    flat = levels.add_parser("flat", help="tiles and spine flat, at the load that flat_ir.py checks")
    flat.add_argument("--top-ir", required=True, help="sign-off IR folder of the top")
    flat.add_argument("--tile-ir", required=True, help="sign-off IR folder of the tile")
    flat.add_argument("--top-def", required=True, help="routed DEF of the top")
    flat.add_argument("--tile-lef", required=True, help="abstract of the tile")
    flat.add_argument("--sources", required=True, help="bump feed points of the top")
    arguments = parser.parse_args()

    if pyplot is None:
        print("IR MAP FAIL: matplotlib is not installed (python3 -m pip install matplotlib)")
        return 1
    try:
        worst, volts, (x, y) = tile_map(arguments) if arguments.level == "tile" else flat_block_map(arguments)
    except (OSError, ValueError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"IR MAP FAIL: {arguments.png}: {error}")
        return 1
    print(f"ir_map: {arguments.png}: {arguments.level} {arguments.rail} worst {1000.0 * worst:.2f} mV"
          f" ({100.0 * worst / volts:.2f} %) at ({x:.1f}, {y:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
