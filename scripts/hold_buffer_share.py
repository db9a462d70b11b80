#!/usr/bin/env python3
"""Share of the standard-cell area that the hold buffers take, counted on the routed netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

BUDGET_SHARE = 0.02
LIBRARY = "sky130_fd_sc_hd__"

# Hold repair and hold padding cell names
HOLD_NAME = re.compile(r"^hold(_pad)?_?\d+$")
DELAY_MASTER = re.compile(r"^sky130_fd_sc_hd__(dlygate4sd\d_\d|dlymetal6s\d+s_\d|clkdlybuf4s\d+_\d)$")
PHYSICAL_MASTER = re.compile(r"^sky130_fd_sc_hd__(fill_\d+|decap_\d+|tapvpwrvgnd_1)$")

STATEMENT_PIECE = re.compile(r"\\\S+|;|[^\\;]+")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)$")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)\s*(,|$)")


def fail(message):
    print(f"hold_buffer_share: {message}")
    sys.exit(1)


def read_cells(lef_path):
    """Area and pin directions of each cell in the library's LEF."""
    text = lef_path.read_text()
    cells = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            fail(f"{name} has no size in {lef_path}")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        cells[name] = (float(size.group(1)) * float(size.group(2)), pins)
    return cells


def read_netlist(path):
    """Instances of the netlist's one module as (master, name, {pin: net}), and its assigns."""
    text = path.read_text()
    statements = []
    current = []
    for piece in STATEMENT_PIECE.findall(text):
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    if "".join(current).strip() != "endmodule":
        fail(f"{path} does not end its module with endmodule")
    if not statements or not statements[0].startswith("module "):
        fail(f"{path} does not begin with a module")

    instances = []
    aliases = []
    for statement in statements[1:]:
        if DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"statement not understood in {path}: {statement[:120]}")
        master, name, body = match.groups()
        connections = {}
        if master.startswith(LIBRARY):
            position = 0
            while position < len(body):
                pin = CONNECTION.match(body, position)
                if not pin:
                    fail(f"connection not understood in {name}: {body[position:position + 80]}")
                if pin.group(2).strip():
                    connections[pin.group(1)] = pin.group(2).strip()
                position = pin.end()
        instances.append((master, name.lstrip("\\").rstrip(), connections))
    return instances, aliases


def clock_nets(instances, aliases, cells, clocks):
    """Nets reached from the clock ports through buffers, inverters, delay cells and clock gates."""
    loads = defaultdict(list)
    for index, (master, name, connections) in enumerate(instances):
        if master not in cells:
            continue
        pins = cells[master][1]
        for pin, net in connections.items():
            if pins.get(pin, ("", ""))[0] == "INPUT":
                loads[net].append((index, pin))
    joined = defaultdict(set)
    for left, right in aliases:
        joined[left].add(right)
        joined[right].add(left)

    reached = set()
    pending = list(clocks)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        pending.extend(joined[net])
        for index, pin in loads[net]:
            master, name, connections = instances[index]
            pins = cells[master][1]
            inputs = [p for p, (direction, use) in pins.items() if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]
            outputs = [p for p, (direction, use) in pins.items() if direction == "OUTPUT"]
            # One-input cells pass the clock on, and a clock gate passes it from CLK to GCLK
            if len(inputs) == 1 and len(outputs) == 1 or pin == "CLK" and outputs == ["GCLK"]:
                pending.extend(connections[out] for out in outputs if out in connections)
    return reached


def family(name):
    return re.sub(r"\d+", "<N>", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="routed Verilog netlist")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--report", type=Path, help="text file for the figures")
    arguments = parser.parse_args()

    lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    for path in (arguments.netlist, lef):
        if not path.is_file():
            fail(f"cannot read {path}")
    print(f"hold_buffer_share: reading {lef}")
    cells = read_cells(lef)
    if not cells:
        fail(f"no cell in {lef}")
    print(f"hold_buffer_share: reading {arguments.netlist}")
    instances, aliases = read_netlist(arguments.netlist)
    print(f"hold_buffer_share: {len(instances)} instances, {len(aliases)} assigns")

    unknown = sorted({m for m, _, _ in instances if m not in cells and not m.startswith("sky130_sram_")})
    if unknown:
        fail(f"no LEF cell for {len(unknown)} masters: {' '.join(unknown[:5])}")
    nets = {net for _, _, connections in instances for net in connections.values()}
    missing = [clock for clock in arguments.clocks if clock not in nets]
    if missing:
        fail(f"no cell is connected to the clock ports {' '.join(missing)}")
    clocked = clock_nets(instances, aliases, cells, arguments.clocks)
    print(f"hold_buffer_share: {len(clocked)} clock nets traced from {' '.join(arguments.clocks)}")

    # Sort the standard cells
    total = [0, 0.0]
    physical = [0, 0.0]
    named = defaultdict(lambda: [0, 0.0])
    data_delay = defaultdict(lambda: [0, 0.0])
    tree_delay = defaultdict(lambda: [0, 0.0])
    for master, name, connections in instances:
        if not master.startswith(LIBRARY):
            continue
        area = cells[master][0]
        if PHYSICAL_MASTER.match(master):
            physical[0] += 1
            physical[1] += area
            continue
        total[0] += 1
        total[1] += area
        if HOLD_NAME.match(name):
            group = named[master]
        elif DELAY_MASTER.match(master):
            inputs = [net for pin, net in connections.items() if cells[master][1].get(pin, ("", ""))[0] == "INPUT"]
            group = tree_delay[family(name)] if any(net in clocked for net in inputs) else data_delay[family(name)]
        else:
            continue
        group[0] += 1
        group[1] += area
    if total[0] == 0:
        fail(f"no standard cell found in {arguments.netlist}")
    if not named:
        fail(f"no cell named by hold repair in {arguments.netlist}")

    def added(groups):
        return [sum(value[0] for value in groups.values()), sum(value[1] for value in groups.values())]

    named_total = added(named)
    data_total = added(data_delay)
    tree_total = added(tree_delay)
    holds = [named_total[0] + data_total[0], named_total[1] + data_total[1]]
    budget = BUDGET_SHARE * total[1]
    verdict = "PASS" if holds[1] <= budget else "FAIL"

    row = "{:<44s} {:>7d} {:>12.1f}"
    lines = [
        f"Hold buffer share of the routed netlist {arguments.netlist.name}",
        "",
        "The standard-cell area is that of every sky130_fd_sc_hd cell in the netlist, less fill, decap and",
        "tap cells. A hold buffer is a cell that hold repair added, which it names hold<N> or hold_pad<N>,",
        "whatever its master. Delay cells (dlygate4sd*, dlymetal6s*, clkdlybuf4s*) under other names are",
        "counted too where they lie on a data path, since there they serve hold alone. Hold repair sizes",
        "existing buffers into them. Delay cells in the clock trees, found by tracing the clock ports",
        "through buffers, inverters and clock gates, are left out, since they set the clocks' arrival.",
        "Plain buffers under other names are left out, because hold repair cannot be told from other",
        "repairs there.",
        "",
        "{:<44s} {:>7s} {:>12s}".format("", "cells", "area um2"),
        row.format("standard cells", *total),
        row.format("named by hold repair", *named_total),
    ]
    lines += [row.format(f"  {master}", *value) for master, value in sorted(named.items())]
    lines.append(row.format("delay cells on data paths, other names", *data_total))
    lines += [row.format(f"  {name}", *value) for name, value in sorted(data_delay.items())]
    lines.append(row.format("hold buffers", *holds) + f"  {100 * holds[1] / total[1]:.2f}%")
    lines.append("{:<44s} {:>7s} {:>12.1f}".format(f"budget, {100 * BUDGET_SHARE:.0f}% of the standard cells", "", budget))
    lines.append("")
    lines.append(row.format("left out: delay cells in the clock trees", *tree_total))
    lines += [row.format(f"  {name}", *value) for name, value in sorted(tree_delay.items())]
    lines.append(row.format("left out: fill, decap and tap cells", *physical))
    lines.append("")
    lines.append(f"hold buffer share {verdict}")
    for line in lines:
        print(f"hold_buffer_share: {line}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
