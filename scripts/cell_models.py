#!/usr/bin/env python3
# ==============================================================
# cell_models.py  Kit cell models for netlist simulation
# ==============================================================
"""Usage: cell_models.py --out MODELS.sv --lib LIB ... NETLIST ...

Writes a two-state model of every kit cell that the netlists instantiate,
from the function, ff and clock-gating attributes of the Liberty files.
Physical cells without pins (taps, fillers, decaps) get empty modules. A
cell that is neither in the Liberty nor physical stops the script."""

import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def used_cells(netlists):
    cells = set()
    for path in netlists:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s", line)
            if match:
                cells.add(match.group(1))
    return cells


def verilog_expression(function):
    # Liberty writes AND as '*' or a space, OR as '+' and NOT as '!'
    text = function.strip().strip('"')
    if text in ("0", "1"):
        return "1'b" + text
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_(!])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def parse_cells(text, wanted):
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        body = text[match.end():text.find("\n  cell", match.end())]
        cell = {"pins": [], "functions": {}, "ff": None, "gate": "clock_gating_integrated_cell" in body}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            pin_body = pin_body[:re.search(r"\n\s*(pin|ff|timing|internal_power)\s*\(", pin_body).start()] \
                if re.search(r"\n\s*(pin|ff|timing|internal_power)\s*\(", pin_body) else pin_body
            direction = re.search(r"direction\s*:\s*\"?(input|output)", pin_body)
            if not direction:
                continue
            cell["pins"].append((pin.group(1), direction.group(1)))
            function = re.search(r"\n\s*function\s*:\s*(\"[^\"]*\")", pin_body)
            if direction.group(1) == "output" and function:
                cell["functions"][pin.group(1)] = function.group(1)
        flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
            after = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
            cell["ff"] = (flop.group(1), flop.group(2), clocked, after)
        cells[name] = cell
    return cells


def model(name, cell):
    ports = ", ".join(f"{'output' if direction == 'output' else 'input'} logic {pin}"
                      for pin, direction in cell["pins"])
    lines = [f"module {name} ({ports});"]
    if cell["gate"]:
        # Enable latched while the clock is low, with the test enable ORed in
        lines += ["  logic enable_latch;",
                  "  always_latch if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
    elif cell["ff"]:
        state, complement, clocked, after = cell["ff"]
        edge = "negedge" if clocked.strip().startswith("!") else "posedge"
        clock = clocked.strip().lstrip("!")
        lines += [f"  logic {state}, {complement};",
                  f"  always @({edge} {clock}) {state} <= {verilog_expression(after)};",
                  f"  assign {complement} = ~{state};"]
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    else:
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlists)
    cells = {}
    for path in arguments.lib:
        for name, cell in parse_cells(read_text(path), wanted).items():
            cells.setdefault(name, cell)

    missing = sorted(name for name in wanted if name not in cells and not PHYSICAL.match(name))
    if missing:
        print(f"cell_models: no Liberty model of {', '.join(missing)}", file=sys.stderr)
        return 1
    empty = sorted(name for name, cell in cells.items() if not cell["ff"] and not cell["gate"]
                   and any(direction == "output" for _, direction in cell["pins"])
                   and not cell["functions"])
    if empty:
        print(f"cell_models: no function for the outputs of {', '.join(empty)}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as out:
        out.write("// Cell models written by scripts/cell_models.py from the kit's Liberty\n")
        out.write("/* verilator tracing_off */\n")
        for name in sorted(wanted):
            out.write((model(name, cells[name]) if name in cells else f"module {name};\nendmodule") + "\n")
    print(f"cell_models: {len(wanted)} cells, {len(wanted) - len(cells)} of them physical only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
