#!/usr/bin/env python3
# ==============================================================
# netlist_patch.py  Netlist patch of the release 2.1 register map
# ==============================================================
"""Write the ECO's netlist patch as insertions into release 2.0's netlist.

A clear gate goes in front of the D pin of every counter flop, fed by a
write decode from the register port's held request and the core's
synchronized request. The REVISION read leg sets read data bits 0 and 9
at address 0x03. The old cones stay as they are.

    netlist_patch.py --netlist build/wmc_top/7_final.v --out eco/wmc_top.netlist_patch
    netlist_patch.py --netlist N.v --patch P --apply OUT.v    (the patched netlist)
"""

import argparse
import hashlib
import re
import sys

# --------------------------------------------------------------
# Design facts
# --------------------------------------------------------------

COUNTERS = 14
COUNTER_BASE = 0x10
REVISION_ADDRESS = 0x03
REVISION = 0x0201

COUNTERS_PATH = "u_spine.u_counters"
REGISTERS_PATH = "u_spine.u_registers"
PORT_PATH = "u_spine.u_register_port"
RESET_PATH = "u_spine.u_core_reset_sync"

INVERTER = "INVx1_ASAP7_75t_R"
CLEAR_GATE = "AND2x2_ASAP7_75t_L"
READ_GATE = "OR2x2_ASAP7_75t_R"
CLEAR_BUFFER = "BUFx4_ASAP7_75t_R"
OR5 = "OR5x1_ASAP7_75t_R"
AND5 = "AND5x1_ASAP7_75t_R"
AND4 = "AND4x1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}

# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------


def read_netlist(path):
    """Instances of the flat netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return text, instances


def output_net(instances, name, pin="QN"):
    if name not in instances:
        sys.exit(f"netlist_patch: no instance {name}")
    master, pins = instances[name]
    if pin not in pins:
        sys.exit(f"netlist_patch: {name} ({master}) has no pin {pin}")
    return pins[pin]


def flop(instances, prefix):
    """The one flop whose name is prefix followed by synthesis's $_... suffix."""
    names = [name for name in instances if name.startswith(prefix + "$_")]
    if len(names) != 1:
        sys.exit(f"netlist_patch: {len(names)} flops match {prefix}")
    return names[0]


# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------


class Patch:
    def __init__(self):
        self.lines = []
        self.cells = 0

    def net(self, name):
        self.lines.append(f"net    {name}")
        return name

    def cell(self, name, master, pins):
        self.lines.append(f"cell   {name}  {master}")
        for pin, net in pins.items():
            self.lines.append(f"pin    {name}  {pin}  {net}")
        self.cells += 1

    def rewire(self, instance, pin, net):
        self.lines.append(f"pin    {instance}  {pin}  {net}")

    def gap(self, title):
        self.lines.append("")
        self.lines.append(f"# {title}")


def build_patch(instances):
    patch = Patch()

    # Held request and core state, each as the complement that the flop's
    # QN pin gives
    request_sync_n = output_net(instances, flop(instances, f"{REGISTERS_PATH}.u_request_sync.q"))
    ack_core_n = output_net(instances, flop(instances, f"{REGISTERS_PATH}.ack_core"))
    write_n = output_net(instances, flop(instances, f"{PORT_PATH}.request_write"))
    address_n = [output_net(instances, flop(instances, f"{PORT_PATH}.request_address[{bit}]")) for bit in range(6)]
    core_reset = core_reset_net(instances)

    patch.gap("Request decode")
    request_sync = patch.net("eco_request_sync")
    patch.cell("eco_request_sync_inv", INVERTER, {"A": request_sync_n, "Y": request_sync})
    ack_core = patch.net("eco_ack_core")
    patch.cell("eco_ack_core_inv", INVERTER, {"A": ack_core_n, "Y": ack_core})
    # Each held address flop takes one new load, an inverter, and a second
    # inverter gives the complement. Legs hung on the flops' own outputs
    # slowed the register read path by up to 47 ps at SS.
    address = []
    for bit in range(6):
        net = patch.net(f"eco_address_{bit}")
        patch.cell(f"eco_address_{bit}_inv", INVERTER, {"A": address_n[bit], "Y": net})
        address.append(net)
    address_n = []
    for bit in range(6):
        net = patch.net(f"eco_address_n_{bit}")
        patch.cell(f"eco_address_n_{bit}_inv", INVERTER, {"A": address[bit], "Y": net})
        address_n.append(net)

    # No write into the counters' block, 0x10 to 0x1F
    counter_write_n = patch.net("eco_counter_write_n")
    patch.cell("eco_counter_write_or", OR5, {"A": request_sync_n, "B": ack_core, "C": write_n,
                                             "D": address[5], "E": address_n[4], "Y": counter_write_n})

    # Each leg is the complement of the address bit that the counter needs
    patch.gap("Counter clears, active low, each buffered for the two halves")
    clear_n = []
    for index in range(COUNTERS):
        low_bits = (COUNTER_BASE + index) & 0xF
        legs = [address_n[bit] if low_bits >> bit & 1 else address[bit] for bit in range(4)]
        net = patch.net(f"eco_clear_n_{index}")
        patch.cell(f"eco_clear_{index}_or", OR5, {"A": counter_write_n, "B": legs[3], "C": legs[2],
                                                  "D": legs[1], "E": legs[0], "Y": net})
        halves = {}
        for half in ("low", "high"):
            buffered = patch.net(f"eco_clear_n_{index}_{half}")
            patch.cell(f"eco_clear_{index}_{half}_buf", CLEAR_BUFFER, {"A": net, "Y": buffered})
            halves[half] = buffered
        clear_n.append(halves)

    patch.gap("Clear gates at the counter flops' D pins")
    counter_flops = []
    for name, (master, pins) in instances.items():
        match = re.match(rf"{re.escape(COUNTERS_PATH)}\.(low|high|counter_carry)\[(\d+)\]\$_", name)
        if match:
            half, bit = match.group(1), int(match.group(2))
            index = bit if half == "counter_carry" else bit // 16
            counter_flops.append((index, half, bit, name, pins["D"]))
    expected = COUNTERS * 33
    if len(counter_flops) != expected:
        sys.exit(f"netlist_patch: {len(counter_flops)} counter flops, {expected} expected")
    for index, half, bit, name, d_net in sorted(counter_flops):
        gated = patch.net(f"eco_{half}_{bit}_d")
        # The carry shares the low half's buffer, so each buffer drives 16 or 17 gates
        buffered = clear_n[index]["high" if half == "high" else "low"]
        patch.cell(f"eco_{half}_{bit}_clear", CLEAR_GATE, {"A": d_net, "B": buffered, "Y": gated})
        patch.rewire(name, "D", gated)

    patch.gap("REVISION read leg: access at address 0x03")
    upper = patch.net("eco_revision_upper")
    patch.cell("eco_revision_upper_and", AND5, {"A": request_sync, "B": ack_core_n, "C": address_n[5],
                                                "D": address_n[4], "E": address_n[3], "Y": upper})
    lower = [address[bit] if REVISION_ADDRESS >> bit & 1 else address_n[bit] for bit in range(3)]
    lower_match = patch.net("eco_revision_lower")
    patch.cell("eco_revision_lower_and", AND4, {"A": core_reset, "B": lower[2], "C": lower[1],
                                                "D": lower[0], "Y": lower_match})
    revision_read = patch.net("eco_revision_read")
    patch.cell("eco_revision_read_and", AND2, {"A": upper, "B": lower_match, "Y": revision_read})
    for bit in range(16):
        if not REVISION >> bit & 1:
            continue
        name = flop(instances, f"{REGISTERS_PATH}.read_data_core[{bit}]")
        d_net = instances[name][1]["D"]
        gated = patch.net(f"eco_read_data_{bit}_d")
        patch.cell(f"eco_read_data_{bit}_revision", READ_GATE, {"A": d_net, "B": revision_read, "Y": gated})
        patch.rewire(name, "D", gated)
    return patch


def core_reset_net(instances):
    """The core reset, high out of reset: the gate that joins the
    synchronizer's last flop and the scan bypass, bypass OR (NOT test_mode
    AND rst_n_sync), which synthesis built as an OAI21 of the synchronizer's
    QN and the inverted bypass."""
    sync_n = output_net(instances, flop(instances, f"{RESET_PATH}.rst_n_sync"))
    bypass = output_net(instances, f"{RESET_PATH}.u_bypass", "Y")
    bypass_n = [pins["Y"] for master, pins in instances.values()
                if master.startswith("INV") and pins.get("A") == bypass]
    joins = [(name, master, pins) for name, (master, pins) in instances.items()
             if master.startswith("OAI21") and pins.get("A1") == "test_mode" and pins.get("A2") == sync_n
             and pins.get("B") in bypass_n]
    if len(joins) != 1:
        sys.exit(f"netlist_patch: {len(joins)} OAI21 gates join the core reset's bypass and synchronizer")
    return joins[0][2]["Y"]


# --------------------------------------------------------------
# Applying the patch to a netlist copy
# --------------------------------------------------------------


def apply_patch(text, patch_lines, out):
    new_nets, new_cells, rewires = [], {}, []
    for line in patch_lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "net":
            new_nets.append(words[1])
        elif words[0] == "cell":
            new_cells[words[1]] = (words[2], {})
        elif words[0] == "pin":
            instance, pin, net = words[1:4]
            if instance in new_cells:
                new_cells[instance][1][pin] = net
            else:
                rewires.append((instance, pin, net))
        else:
            sys.exit(f"netlist_patch: unparsed line: {line}")
    for instance, pin, net in rewires:
        escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance + " "
        start = text.find(escaped + " (")
        if start < 0:
            start = text.find(escaped + "(")
        if start < 0:
            sys.exit(f"netlist_patch: no instance {instance} in the netlist")
        end = text.index(");", start)
        body = text[start:end]
        changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"netlist_patch: {instance} has {count} pins {pin}")
        text = text[:start] + changed + text[end:]
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    cells = "".join(f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items()) + ");\n"
                    for name, (master, pins) in new_cells.items())
    end = text.rindex("endmodule")
    first_cell = re.search(r"^\s*[A-Za-z]\w*\s+\\?\S+\s*\(", text[text.index(");"):], re.M)
    insert_at = text.index(");") + first_cell.start()
    text = text[:insert_at] + "\n" + declarations + text[insert_at:]
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    open(out, "w").write(text)


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="release 2.0's final netlist")
    parser.add_argument("--out", help="patch file to write")
    parser.add_argument("--patch", help="patch file to apply")
    parser.add_argument("--apply", help="patched netlist to write")
    args = parser.parse_args()

    text, instances = read_netlist(args.netlist)
    if args.out:
        patch = build_patch(instances)
        digest = hashlib.md5(open(args.netlist, "rb").read()).hexdigest()
        header = [
            "# ==============================================================",
            "# wmc_top.netlist_patch  Release 2.1 register map on release 2.0",
            "# ==============================================================",
            "# Written by eco/netlist_patch.py from release 2.0's final netlist",
            f"# (md5 {digest}); make eco-patch writes it again and compares.",
            f"# {patch.cells} cells added, no cell removed.",
            "#",
            "# net NET             a new net",
            "# cell NAME MASTER    a new cell",
            "# pin NAME PIN NET    a pin onto NET; a pin of a release 2.0 cell leaves its old net",
        ]
        open(args.out, "w").write("\n".join(header + patch.lines) + "\n")
        print(f"netlist_patch: {patch.cells} cells, {sum(1 for line in patch.lines if line.startswith('net'))} nets")
    if args.apply:
        apply_patch(text, open(args.patch or args.out).read().splitlines(), args.apply)


if __name__ == "__main__":
    main()
