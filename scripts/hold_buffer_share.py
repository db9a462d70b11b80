#!/usr/bin/env python3
"""Share of the standard-cell area that the hold buffers take."""

import argparse
import os
import re
import sys
from pathlib import Path

BUDGET_SHARE = 0.02

# A hold buffer is an instance that hold repair named (hold<N>, or hold_pad<N> from the
# flow's padding of single ends) on one of the kit's delay or buffer cells
HOLD_NAME = re.compile(r"^hold(_pad)?_?\d+$")
HOLD_MASTER = re.compile(r"^sky130_fd_sc_hd__(dlygate4sd\d_1|dlymetal6s\d+s_1|clkdlybuf4s\d+_\d|clkbuf_\d+|buf_\d+)$")

# Cells that carry no logic and are left out of the standard-cell area
PHYSICAL_MASTER = re.compile(r"^sky130_fd_sc_hd__(fill_\d+|decap_\d+|tapvpwrvgnd_1)$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def fail(message):
    print(f"hold_buffer_share: {message}")
    sys.exit(1)


def cell_sizes(lef):
    sizes = {}
    for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
        sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="final Verilog netlist")
    parser.add_argument("--report", type=Path, help="text file for the figures")
    arguments = parser.parse_args()

    lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    for path in (arguments.netlist, lef):
        if not path.is_file():
            fail(f"cannot read {path}")
    print(f"hold_buffer_share: reading {arguments.netlist}")
    sizes = cell_sizes(lef)
    if not sizes:
        fail(f"no cell size in {lef}")

    text = arguments.netlist.read_text()
    if not re.search(r"^module \S+", text, re.M) or not re.search(r"^endmodule\s*\Z", text, re.M):
        fail(f"{arguments.netlist} is no whole module")

    cells = 0
    cell_area = 0.0
    holds = 0
    hold_area = 0.0
    other_delay_cells = 0
    unknown = set()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if not master.startswith("sky130_fd_sc_hd__"):
            if not master.startswith("sky130_sram_"):
                unknown.add(master)
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL_MASTER.match(master):
            continue
        cells += 1
        cell_area += sizes[master]
        if HOLD_NAME.match(name) and HOLD_MASTER.match(master):
            holds += 1
            hold_area += sizes[master]
        elif "__dlygate" in master:
            other_delay_cells += 1
    if unknown:
        fail(f"no size for {len(unknown)} masters: {' '.join(sorted(unknown)[:5])}")
    if cells == 0:
        fail(f"no standard cell found in {arguments.netlist}")

    budget = BUDGET_SHARE * cell_area
    verdict = "PASS" if hold_area <= budget else "FAIL"
    lines = [
        f"standard cells        {cells:8d}  {cell_area:12.1f} um2",
        f"hold buffers          {holds:8d}  {hold_area:12.1f} um2  ({100 * hold_area / cell_area:.2f}%)",
        f"budget (2% of cells)            {budget:12.1f} um2",
        f"delay cells not named by hold repair: {other_delay_cells}",
        f"hold buffer share {verdict}",
    ]
    for line in lines:
        print(f"hold_buffer_share: {line}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
