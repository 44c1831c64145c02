#!/usr/bin/env python3
# ==============================================================
# check_floorplan_top.py  Floorplan rules of the coalescer top
# ==============================================================
"""Usage: check_floorplan_top.py DEF LEF...

DEF is a floorplan, grid or placement of wmc_top. The LEF files are the
technology LEF, the cell LEFs and the tile abstract, in any order.
Exit status 1 lists every rule that the layout breaks."""

import re
import sys

ASPECT_RANGE = (1.4, 1.6)
CHANNEL_MAX = 10.0
KEEP_OUT_SIZE = 20.0
BUMP_PITCH = 40.0
TOP_SIGNAL_LAYER = 7
SUPPLY_NETS = {"VDD", "VSS"}
NORTH_TILES = ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"]
SOUTH_TILES = ["u_tile_4", "u_tile_5", "u_tile_6", "u_tile_7"]
WEST_PORTS = ("reg_", "clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    masters = {}
    for path in paths:
        layer = None
        macro = None
        pin = None
        pin_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) >= 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None:
                directions[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer and macro is None:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                pin_layer = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in macro["pins"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                macro["pins"][pin] = (pin_layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return directions, masters


# --------------------------------------------------------------
# DEF
# --------------------------------------------------------------

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "routes": []}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line.strip())
    return design


def parse_section(design, section, body):
    for text in statements(body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS":
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                design["components"][words[1]] = {
                    "master": words[2],
                    "at": (int(found.group(2)), int(found.group(3))),
                    "orient": found.group(4)}
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", text)
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            if layer and found:
                design["pins"][words[1]] = {
                    "layer": layer.group(1),
                    "at": (int(found.group(2)), int(found.group(3))),
                    "net": net.group(1) if net else words[1],
                    "use": use.group(1) if use else "SIGNAL"}
        elif section == "BLOCKAGES":
            box = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[-1])[:4]]
            kind = "PLACEMENT" if "PLACEMENT" in words[:3] else words[words.index("LAYER") + 1]
            design["blockages"].append((kind, box))
        else:
            parse_wiring(design, section, words)


def parse_wiring(design, section, words):
    net = words[1]
    layer = None
    width = 0
    previous = None
    index = 2
    target = design["special"] if section == "SPECIALNETS" else design["routes"]
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            previous = None
            index += 2
            if section == "SPECIALNETS" and words[index].isdigit():
                width = int(words[index])
                index += 1
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = int(x) if x != "*" else previous[0]
            y = int(y) if y != "*" else previous[1]
            point = (x, y)
            half = width // 2
            if previous is None:
                box = [x - half, y - half, x + half, y + half]
            else:
                box = [min(previous[0], x) - half, min(previous[1], y) - half,
                       max(previous[0], x) + half, max(previous[1], y) + half]
            target.append((net, layer, box))
            previous = point
            index += 4 if words[index + 3] == ")" else 5
            continue
        index += 1


# --------------------------------------------------------------
# Rules
# --------------------------------------------------------------

def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else 0


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_top(def_path, lef_paths):
    directions, masters = read_lefs(lef_paths)
    design = read_def(def_path)
    dbu = design["dbu"]
    faults = []
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    width, height = x1 - x0, y1 - y0

    aspect = width / height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"die {width:.1f} x {height:.1f} um has aspect {aspect:.2f}, not about 3:2")

    # Tiles
    components = design["components"]
    tiles = {}
    for name in NORTH_TILES + SOUTH_TILES:
        if name not in components:
            faults.append(f"{name} is missing")
            continue
        tile = components[name]
        size = masters.get(tile["master"], {}).get("size", (0.0, 0.0))
        left, bottom = (value / dbu for value in tile["at"])
        tiles[name] = (left, bottom, left + size[0], bottom + size[1])
        wanted = "N" if name in NORTH_TILES else "FS"
        if tile["orient"] != wanted:
            faults.append(f"{name} is placed {tile['orient']}, not {wanted}")
    for row in (NORTH_TILES, SOUTH_TILES):
        placed = sorted((tiles[name] for name in row if name in tiles), key=lambda box: box[0])
        for west, east in zip(placed, placed[1:]):
            channel = east[0] - west[2]
            if channel > CHANNEL_MAX + 1e-6 or channel < 0:
                faults.append(f"channel of {channel:.3f} um between tiles at x {west[2]:.1f}")
    for north, south in zip(NORTH_TILES, SOUTH_TILES):
        if north in tiles and south in tiles and tiles[south][3] > tiles[north][1]:
            faults.append(f"{south} is not below {north}")

    # Keep-out
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    keep_out = None
    for box in placement:
        size = ((box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu)
        if all(abs(side - KEEP_OUT_SIZE) < 0.01 for side in size):
            keep_out = box
    if keep_out is None:
        faults.append("no 20 x 20 um placement blockage for the keep-out")
    else:
        centre = ((keep_out[0] + keep_out[2]) / 2 / dbu, (keep_out[1] + keep_out[3]) / 2 / dbu)
        for axis, middle in ((0, (x0 + x1) / 2), (1, (y0 + y1) / 2)):
            steps = (centre[axis] - middle) / BUMP_PITCH
            if abs(steps - round(steps)) > 0.001:
                faults.append(f"keep-out centre {centre} is not on a bump site")
        if "u_tile_0" in tiles and "u_tile_4" in tiles:
            column = tiles["u_tile_0"]
            if not (column[0] <= keep_out[0] / dbu and centre[0] < (column[0] + column[2]) / 2):
                faults.append("keep-out is not under the western part of tile column 0")
            if keep_out[1] / dbu < tiles["u_tile_4"][3] or keep_out[3] / dbu > column[1]:
                faults.append("keep-out is not inside the spine")
        for layer in (f"M{number}" for number in range(1, 8)):
            if not any(kind == layer and box == keep_out for kind, box in design["blockages"]):
                faults.append(f"keep-out has no routing blockage on {layer}")
        for name, component in components.items():
            size = masters.get(component["master"], {}).get("size", (0.0, 0.0))
            left, bottom = component["at"]
            box = [left, bottom, left + size[0] * dbu, bottom + size[1] * dbu]
            if overlaps(box, keep_out):
                faults.append(f"cell {name} lies in the keep-out")
        for net, layer, box in design["special"] + design["routes"]:
            if 1 <= layer_number(layer) <= 9 and overlaps(box, keep_out):
                faults.append(f"{net} has {layer} wiring in the keep-out")

    # Layers
    for net, layer, box in design["routes"]:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"signal net {net} is routed on {layer}")
    for net, layer, box in design["special"]:
        if layer_number(layer) > TOP_SIGNAL_LAYER and net not in SUPPLY_NETS:
            faults.append(f"net {net} has {layer} wiring, which is kept for power")

    # Pins
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer = pin["layer"]
        x, y = (value / dbu for value in pin["at"])
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"pin {name} is on {layer}")
        distances = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
        edge = min(distances, key=distances.get)
        tile = None
        found = re.match(r"sm(\d)_(.*)$", name)
        tile_pin_name = f"sm_{found.group(2)}" if found else None
        if found:
            index = int(found.group(1))
            wanted = "north" if index < 4 else "south"
            tile = f"u_tile_{index}"
        elif name.startswith("cache"):
            wanted = "east"
        elif name.startswith(WEST_PORTS):
            wanted = "west"
        else:
            wanted = edge
        if edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted} edge")
        across = "VERTICAL" if edge in ("north", "south") else "HORIZONTAL"
        if directions.get(layer) != across:
            faults.append(f"pin {name} on the {edge} edge is on {layer}, which is not {across.lower()}")
        if tile and tile in components:
            master = masters.get(components[tile]["master"], {})
            tile_pin = master.get("pins", {}).get(tile_pin_name)
            if tile_pin is None:
                faults.append(f"pin {name} has no pin {tile_pin_name} on {tile}")
            else:
                tile_x = components[tile]["at"][0] / dbu + tile_pin[1]
                if abs(tile_x - x) > 0.001 or tile_pin[0] != layer:
                    faults.append(f"pin {name} is not straight across from {tile}/{tile_pin_name}")
    return faults


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    faults = check_top(sys.argv[1], sys.argv[2:])
    for fault in faults[:50]:
        print("FAIL", fault)
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"{'FAIL' if faults else 'PASS'} wmc_top floorplan: {len(faults)} fault(s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
