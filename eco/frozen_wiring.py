#!/usr/bin/env python3
# ==============================================================
# frozen_wiring.py  Start and final DEF of the ECO compared
# ==============================================================
"""Counts what the ECO added, removed, moved or resized, and fails when a
start cell other than fill left or moved, changed master or status, or when a
net whose pins the ECO did not change has other wiring than at the start."""

import argparse
import re
import sys

FILL = re.compile(r"^(DECAP|FILLER)")


def sections(path):
    """Components (master, status, place) and nets (pins, wiring) of a DEF."""
    components, nets = {}, {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END COMPONENTS", "END NETS")):
                section = None
                continue
            if section is None:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            name = text.split()[1]
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
                status = placed.group(1) if placed else None
                place = placed.group(3, 4, 5) if placed else None
                components[name] = (text.split()[2], status, place)
            else:
                cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)
                nets[name] = (text[:cut.start()], text[cut.start():]) if cut else (text, "")
    if not components or not nets:
        sys.exit(f"frozen_wiring: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", help="report with the fill that gave way")
    arguments = parser.parse_args()

    start_cells, start_nets = sections(arguments.start)
    final_cells, final_nets = sections(arguments.final)
    kept = set(start_cells) & set(final_cells)
    added = set(final_cells) - set(start_cells)
    removed = set(start_cells) - set(final_cells)

    def fill(names, cells):
        return sorted(name for name in names if FILL.match(cells[name][0]))

    def logic(names, cells):
        return sorted(name for name in names if not FILL.match(cells[name][0]))

    moved = {name for name in kept if start_cells[name][2] != final_cells[name][2]}
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    status = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    common = set(start_nets) & set(final_nets)
    rewired = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    untouched = [name for name in common if start_nets[name][0] == final_nets[name][0]]
    rerouted = sorted(name for name in untouched if start_nets[name][1] != final_nets[name][1])

    lines = [
        f"cells added        logic {len(logic(added, final_cells)):7d}  fill {len(fill(added, final_cells)):7d}",
        f"cells removed      logic {len(logic(removed, start_cells)):7d}  fill {len(fill(removed, start_cells)):7d}",
        f"cells moved        logic {len(logic(moved, start_cells)):7d}  fill {len(fill(moved, start_cells)):7d}",
        f"cells resized            {len(resized):7d}",
        f"status changed           {len(status):7d}",
        f"nets new                 {len(set(final_nets) - set(start_nets)):7d}  gone {len(set(start_nets) - set(final_nets))}",
        f"nets rewired             {len(rewired):7d}",
        f"nets untouched           {len(untouched):7d}  with other wiring {len(rerouted)}",
    ]
    faults = [("logic removed", logic(removed, start_cells)), ("logic moved", logic(moved, start_cells)),
              ("resized", resized), ("status changed", status), ("untouched nets rerouted", rerouted)]
    for title, names in faults:
        if names:
            lines.append(f"FAIL  {title}: {len(names)}, " + " ".join(names[:10]))
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write("\n".join(lines) + "\n")
            for name in fill(removed, start_cells):
                report.write(f"fill removed {name} {start_cells[name][0]}\n")
    return 1 if any(names for _, names in faults) else 0


if __name__ == "__main__":
    sys.exit(main())
