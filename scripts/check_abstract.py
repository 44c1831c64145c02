#!/usr/bin/env python3
# ==============================================================
# check_abstract.py  Sensor opening in the block's abstract
# ==============================================================
"""Usage: check_abstract.py LEF DEF

LEF is the abstract of wmc_top for chip integration, DEF the routed block
that it was written from. The keep-out is the 20 x 20 um box that the DEF
blocks on M7. The abstract must leave that box free on M1 to M9, pins and
obstructions alike, so that the sensor, its bump and the bump's path down
through M9 and M8 can be placed there, and its size must be the die's.
Exit status 1 lists every fault; a file that can't be read fails too."""

import re
import sys

MACRO = "wmc_top"
KEEP_OUT_SIZE = 20.0
LAYERS = [f"M{number}" for number in range(1, 10)]


def read_keep_out(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    boxes = re.findall(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    keep_outs = []
    for box in boxes:
        x0, y0, x1, y1 = (int(value) / dbu for value in box)
        if abs(x1 - x0 - KEEP_OUT_SIZE) < 0.01 and abs(y1 - y0 - KEEP_OUT_SIZE) < 0.01:
            keep_outs.append((x0, y0, x1, y1))
    if len(keep_outs) != 1:
        raise ValueError(f"{def_path}: {len(keep_outs)} keep-out boxes on M7, not one")
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    return keep_outs[0], (x1 - x0, y1 - y0)


def read_abstract(lef_path):
    """Size and every (kind, name, layer, rect) of the block's macro"""
    size = None
    shapes = []
    in_macro = False
    kind = None
    name = None
    layer = None
    for number, line in enumerate(open(lef_path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == MACRO
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            kind, name, layer = "pin", words[1], None
        elif words[0] == "OBS":
            kind, name, layer = "obstruction", "OBS", None
        elif words[0] == "LAYER" and kind:
            layer = words[1]
        elif words[0] == "RECT" and kind:
            if layer is None:
                raise ValueError(f"{lef_path}:{number}: RECT without a layer")
            values = [word for word in words[1:] if word != "MASK"]
            try:
                rect = tuple(float(value) for value in values[-4:])
            except ValueError:
                raise ValueError(f"{lef_path}:{number}: unread RECT: {line.strip()}")
            shapes.append((kind, name, layer, rect))
        elif words[0] in ("POLYGON", "PATH"):
            raise ValueError(f"{lef_path}:{number}: {words[0]} is not read by this check")
        elif words[0] == "END" and len(words) > 1 and words[1] == MACRO:
            in_macro = False
    if size is None:
        raise ValueError(f"{lef_path}: no MACRO {MACRO} with a SIZE")
    return size, shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        keep_out, die = read_keep_out(sys.argv[2])
        size, shapes = read_abstract(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL abstract not checked: {error}")
        return 1
    faults = []
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"abstract is {size[0]} x {size[1]} um, the die {die[0]} x {die[1]} um")
    layers_seen = set()
    for kind, name, layer, rect in shapes:
        layers_seen.add(layer)
        if layer in LAYERS and overlaps(rect, keep_out):
            faults.append(f"{kind} {name} on {layer} at {rect} lies over the keep-out {keep_out}")
    for layer in ("M8", "M9"):
        if layer not in layers_seen:
            faults.append(f"abstract has no {layer} shape at all, so the opening is not shown")
    for fault in faults[:50]:
        print("FAIL", fault)
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"{'FAIL' if faults else 'PASS'} {MACRO} abstract: keep-out {keep_out} free on M1 to M9, "
          f"{len(shapes)} shapes read, {len(faults)} fault(s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
