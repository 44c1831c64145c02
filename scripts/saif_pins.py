#!/usr/bin/env python3
# ==============================================================
# saif_pins.py  Pin-level SAIF of one netlist scope
# ==============================================================
"""The simulator writes its SAIF by net. OpenROAD's reader takes only the
ports of a scope and the pins of its leaf instances, so this script gives
every pin of every instance in the netlist the activity of the net on it and
writes those entries under the same scope, beside the scope's port nets."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
NET = re.compile(r"^\s*\((\S+)\s+(\(T0 .*\))\)\s*$")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def saif_name(name):
    return re.sub(r"([\[\]$.\\/])", r"\\\1", name)


def read_scope(path, scope):
    """Header lines and the net durations of one scope"""
    header, nets, stack = [], {}, []
    in_net = False
    with open(path) as saif:
        for line in saif:
            found = INSTANCE.match(line)
            if found:
                stack.append(found.group(1))
                continue
            if not stack:
                if not line.lstrip().startswith("(INSTANCE"):
                    header.append(line)
                continue
            if line.strip() == "(NET":
                in_net = True
                continue
            if line.strip() == ")":
                if in_net:
                    in_net = False
                else:
                    stack.pop()
                continue
            found = NET.match(line)
            if found and "/".join(stack) == scope:
                nets[found.group(1)] = found.group(2)
    if not nets:
        sys.exit(f"saif_pins: no nets under {scope} in {path}")
    return header, nets


def read_cells(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"saif_pins: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]
    cells = []
    for found in CELL.finditer(body):
        kind, name, connections = found.groups()
        if kind in ("input", "output", "inout", "wire", "assign"):
            continue
        cells.append((name.lstrip("\\").strip(), PIN.findall(connections)))
    if not cells:
        sys.exit(f"saif_pins: no cells in module {module}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the SAIF, e.g. TOP/wmc_tb/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, nets = read_scope(arguments.saif, arguments.scope)
    cells = read_cells(arguments.netlist, arguments.module)

    written = missing = 0
    with open(arguments.out, "w") as out:
        out.writelines(line for line in header if line.strip() != ")")
        out.write(f"(INSTANCE {saif_name(arguments.scope.split('/')[0])}\n")
        depth = 1
        for name in arguments.scope.split("/")[1:]:
            out.write(" " * depth + f"(INSTANCE {saif_name(name)}\n")
            depth += 1
        out.write(" " * depth + "(NET\n")
        for net, durations in nets.items():
            out.write(" " * depth + f" ({net} {durations})\n")
        out.write(" " * depth + ")\n")
        for name, pins in cells:
            entries = []
            for pin, net in pins:
                key = saif_name(net.lstrip("\\").strip())
                if key in nets:
                    entries.append(f"({pin} {nets[key]})")
                elif net and not re.match(r"^\d+'b[01]$", net):
                    missing += 1
            if entries:
                out.write(" " * depth + f"(INSTANCE {saif_name(name)}\n")
                out.write(" " * depth + " (NET\n")
                for entry in entries:
                    out.write(" " * depth + f"  {entry}\n")
                out.write(" " * depth + " )\n" + " " * depth + ")\n")
                written += len(entries)
        for level in range(depth - 1, -1, -1):
            out.write(" " * level + ")\n")
        out.write(")\n")
    print(f"saif_pins: {arguments.out}, {written} pins of {len(cells)} cells, {missing} pins on nets the SAIF lacks")
    if written == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
