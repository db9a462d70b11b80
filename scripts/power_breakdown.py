#!/usr/bin/env python3
"""Power breakdown of a signed-off rtg."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import pandas as pd

LIBRARY = "sky130_fd_sc_hd__"
TOLERANCE = 0.001

# SRAM power that the limits of the specification state and the report adds
SRAM_LIMIT_MW = {"sky130_sram_2kbyte_1rw1r_32x512_8": 4.0, "sky130_sram_1kbyte_1rw1r_32x256_8": 3.0}

# Liberty energy of one port clock edge at tt, in pJ
PORT_EDGE_PJ = {"sky130_sram_2kbyte_1rw1r_32x512_8": 13.8, "sky130_sram_1kbyte_1rw1r_32x256_8": 9.6}

CLOCK_DENSITY = 2e8
RING_DENSITY = 5e7
COPIES_PER_GATE_SINK = 4
SMALL_UNIT_MW = 0.1
REPORT_FIGURES = [
    ("Total", "power_mw"),
    ("Internal", "internal_power_mw"),
    ("Switching", "switching_power_mw"),
    ("Leakage", "leakage_power_mw"),
    ("Clock", "clock_power_mw"),
    ("Sequential", "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("Macro", "macro_power_mw"),
]

# Clock tree levels by cell name
TREE_LEVELS = [
    ("Root and pin drivers", r"ck_root_\d+|ck_pin_\d+"),
    ("Lines", r"ck_line_\d+"),
    ("Hubs", r"ck_hub_\d+|ck_hub_pad_\d+"),
    ("Leaves", r"ck_leaf_\d+"),
    ("Free taps", r"ck_tap_free_\d+"),
    ("DAC taps and line", r"ck_tap_dac_\d+|ck_dac_line_\d+"),
    ("Short trees, clk_cal", r"clkbuf_\w*_clk_cal|ck_clk_cal_delay\d+"),
    ("Short trees, clk_echo", r"clkbuf_\w*_clk_echo|ck_clk_echo_delay\d+"),
    ("Short trees, clk_ring", r"clkbuf_\w*_clk_ring|ck_clk_ring_delay\d+"),
]
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_cap|dac_load|antbuf|antload)\d+")
HOLD_NAME = re.compile(r"hold\d+")
PORT_NAME = re.compile(r"(input|output|scan_in_buffer_)\d+")
PHYSICAL_NAME = re.compile(r"FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|ANTENNA_")
REGISTER_CELL = re.compile(r"sd?f[a-z]*tp_\d")
CLOCK_CLASS_CELL = re.compile(r"clk(buf|inv)_\d+")

# Main register groups
REGISTER_GROUPS = [
    ("Due-time queues", r"u_target\[\d\]\.u_replay\.due\["),
    ("Trajectory state (values and rates)",
     r"u_trajectory\.u_target\[\d\]\.(range_value|range_rate|doppler_value|doppler_rate|azimuth|azimuth_rate|elevation|elevation_rate)\["),
    ("Trajectory shadows and gain", r"u_trajectory\.u_target\[\d\]\.(shadow_\w+|gain)\["),
    ("Calibration FIFO storage", r"u_cal_fifo\.storage\["),
    ("Echo FIFO store", r"u_echo_fifo\.store\["),
    ("Configuration registers",
     r"u_reg_file\.(target_enable|loop_enable)|u_loop_filter\.(loop_config|loop_delay|power_threshold)\[|u_capture_ctrl\.capture_targets"),
    ("Replay counters", r"u_target\[\d\]\.u_replay\.(drops|overflows|replays)\["),
    ("Loop filter (rest)", r"u_loop_filter\."),
    ("Alignment trim", r"u_align_trim\."),
    ("Correlator", r"u_correlator\."),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_report(path):
    figures = json.loads(path.read_text())["figures"]
    missing = [key for _, key in REPORT_FIGURES if key not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(path):
    table = pd.read_csv(path, sep="\t", dtype={"instance": str, "cell": str})
    if list(table.columns) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has columns {list(table.columns)}")
    bad = table[table.isna().any(axis=1)]
    if len(bad):
        fail(f"{path} row {bad.index[0] + 2} is not parsed: {bad.iloc[0].tolist()}")
    table["type"] = table.cell.str.replace(LIBRARY, "", regex=False)
    for column in ["internal", "switching", "leakage", "total"]:
        table[column] = table[f"{column}_w"] * 1e3
    return table


def read_activity(path):
    activity = {}
    applying = False
    for number, line in enumerate(path.open(), 1):
        if applying:
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach "):
            # The trailing block applies the array to the design, and holds no figures.
            applying = True
        else:
            fail(f"{path} line {number} is not parsed: {line.strip()}")
    return activity


def read_input_nets(path, instances):
    """Net and clock use of the A pin of each instance asked for."""
    found = {}
    in_nets = False
    net, clock, pins = None, False, []

    def close():
        for instance in pins:
            found[instance] = (net, clock)

    with path.open() as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                close()
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                close()
                net, clock, pins = stripped.split()[1].replace("\\", ""), False, []
            if "(" in stripped:
                for instance, pin in DEF_CONNECTION.findall(stripped):
                    instance = instance.replace("\\", "")
                    if pin == "A" and instance in instances:
                        pins.append(instance)
            if "+ USE CLOCK" in stripped:
                clock = True
    if not in_nets:
        fail(f"{path} has no NETS section")
    missing = instances - set(found)
    if missing:
        fail(f"{path} connects no A pin of {len(missing)} cells, e.g. {sorted(missing)[0]}")
    return found


def tree_level(name):
    for label, pattern in TREE_LEVELS:
        if re.fullmatch(pattern, name):
            return label
    return None


def cell_class(row):
    name, cell = row.instance, row.type
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if cell.startswith("sdlclkp"):
        return "Clock gate"
    if REGISTER_CELL.fullmatch(cell):
        return "Register"
    if tree_level(name):
        return "Clock tree"
    if HOLD_NAME.fullmatch(name):
        return "Hold buffers"
    if REPAIR_NAME.fullmatch(name):
        return "Repair buffers"
    if PORT_NAME.fullmatch(name):
        return "Port buffers"
    if PHYSICAL_NAME.match(name):
        return "Physical cells"
    return "Datapath logic"


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if PHYSICAL_NAME.match(name):
        return "FILLER_*, TAP_*, PHY_EDGE_*, ANTENNA_*"
    if re.fullmatch(r"_\d+_", name):
        return "_*_ (unnamed synthesized cells)"
    return re.sub(r"\d+", "*", name)


def mw(value, digits=2):
    return f"{value:,.{digits}f}"


def share(value):
    return f"{100 * value:.1f}%"


def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()


def check_total(label, value, reference):
    if reference == 0 or abs(value - reference) > TOLERANCE * abs(reference):
        fail(f"{label} adds up to {value:.3f} mW, the report says {reference:.3f} mW")
    progress(f"{label} {value:.3f} mW, report {reference:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    arguments = parser.parse_args()
    folder = arguments.signoff

    # Read the inputs
    report_path = need(folder / "report.json")
    instances_path = need(folder / "power" / "instances.tsv")
    activity_path = need(folder / "activity" / "activity.tcl")
    def_path = need(folder / "layout" / "final.def")
    need(folder / "power" / "power.log")
    progress(f"reading {report_path}")
    figures = read_report(report_path)
    progress(f"reading {instances_path}")
    cells = read_instances(instances_path)
    progress(f"{len(cells)} instances")
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)
    progress(f"{len(activity)} pins and ports with activity")

    # Check the sums against the report
    macros = cells[cells.type.str.startswith("sky130_sram")]
    unknown = set(macros.type) - set(SRAM_LIMIT_MW)
    if unknown:
        fail(f"no SRAM limit for {', '.join(sorted(unknown))}")
    sram_limit = sum(SRAM_LIMIT_MW[cell] for cell in macros.type)
    total = figures["power_mw"]
    check_total("instances plus SRAM limits", cells.total.sum() + sram_limit, total)
    for label, column in [("internal", "internal"), ("switching", "switching"), ("leakage", "leakage")]:
        check_total(f"{label} power", cells[column].sum(), figures[f"{label}_power_mw"])
    check_total("macro power", macros.total.sum() + sram_limit, figures["macro_power_mw"])
    parts = sum(figures[key] for key in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"])
    check_total("report groups", parts, total)

    # Report figures
    list_table("Sign-off power, workload, func, tt_025C_1v80", ["Figure", "mW", "Share"],
               [[label, mw(figures[key]), share(figures[key] / total)] for label, key in REPORT_FIGURES])

    # Power by unit
    cells["unit"] = cells.instance.map(unit_of)
    units = cells.groupby("unit").agg(count=("total", "size"), internal=("internal", "sum"),
                                      switching=("switching", "sum"), power=("total", "sum"))
    units = units.sort_values("power", ascending=False)
    rows = [[f"``{unit}``", f"{int(row['count']):,}", mw(row.internal), mw(row.switching), mw(row.power)]
            for unit, row in units.iterrows() if row.power >= SMALL_UNIT_MW]
    small = units[units.power < SMALL_UNIT_MW]
    rows.append([f"{len(small)} other units", f"{int(small['count'].sum()):,}", mw(small.internal.sum()),
                 mw(small.switching.sum()), mw(small.power.sum())])
    rows.append(["SRAM limits added by the report", f"{len(macros)}", "", "", mw(sram_limit)])
    unit_total = units.power.sum() + sram_limit
    check_total("units", unit_total, total)
    rows.append(["Total", f"{len(cells):,}", mw(units.internal.sum()), mw(units.switching.sum()), mw(unit_total)])
    list_table("Power by unit", ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)"], rows)

    # Power by cell class
    cells["class"] = cells.apply(cell_class, axis=1)
    cells["level"] = cells.instance.map(tree_level)
    rows = []

    def add(label, part):
        rows.append([label, f"{len(part):,}", mw(part.total.sum())])

    tree = cells[cells["class"] == "Clock tree"]
    for label, _ in TREE_LEVELS:
        part = tree[tree.level == label]
        types = part.type.value_counts()
        add(f"Clock tree, {label.lower()} ({', '.join(f'{n} {t}' for t, n in types.items())})", part)
    gates = cells[cells["class"] == "Clock gate"].copy()
    gates["gate"] = gates.instance.str.replace(r"\.u_cell(_tap\d+)?$", "", regex=True)
    gates["gate"] = gates.gate.str.replace(r"u_target\[\d\]", "u_target[*]", regex=True)
    gates["is_copy"] = gates.instance.str.contains(r"u_cell_tap\d+$")
    for (gate, copy), part in gates.groupby(["gate", "is_copy"]):
        types = part.type.value_counts()
        kind = "copies" if copy else "cells"
        add(f"Clock gate ``{gate}``, {kind} ({', '.join(f'{n} {t}' for t, n in types.items())})", part)
    registers = cells[cells["class"] == "Register"]
    for cell, part in sorted(registers.groupby("type"), key=lambda item: -item[1].total.sum()):
        add(f"Registers, ``{cell}``", part)
    for cell, part in macros.groupby("type"):
        add(f"SRAM ``{cell}``, Liberty", part)
    rows.append(["SRAM limits added by the report", f"{len(macros)}", mw(sram_limit)])
    for label in ["Datapath logic", "Repair buffers", "Hold buffers", "Port buffers", "Physical cells"]:
        add(label, cells[cells["class"] == label])
    check_total("cell classes", cells.total.sum() + sram_limit, total)
    rows.append(["Total", f"{len(cells):,}", mw(total)])
    list_table("Power by cell class", ["Class", "Cells", "mW"], rows)

    # SRAM ports
    rows = []
    port_saving = 0.0
    for macro in macros.itertuples():
        edge = PORT_EDGE_PJ[macro.type]
        for port in (0, 1):
            clock = activity.get(f"{macro.instance}.clk{port}")
            select = activity.get(f"{macro.instance}.csb{port}")
            if clock is None or select is None:
                fail(f"no activity on {macro.instance} clk{port} or csb{port}")
            selected = 1 - select[1]
            running = clock[0] / CLOCK_DENSITY
            now = edge * 1e-12 * clock[0] * 1e3
            gated = edge * 1e-12 * CLOCK_DENSITY * min(selected, running) * 1e3
            port_saving += now - gated
            rows.append([f"``{macro.instance}``", f"{port}", share(running), share(selected), mw(now), mw(gated)])
    list_table("SRAM ports, Liberty energy per clock edge",
               ["Macro", "Port", "Clock runs", "Selected (csb low)", "Now (mW)", "Clock gated by select (mW)"], rows)

    # Register groups
    flops = registers.copy()
    flops["clock"] = [activity.get(f"{name}.CLK", (math.nan,))[0] for name in flops.instance]
    flops["q"] = [activity.get(f"{name}.Q", (math.nan,))[0] for name in flops.instance]
    flops["d"] = [activity.get(f"{name}.D", (math.nan,))[0] for name in flops.instance]
    if flops[["clock", "q", "d"]].isna().any().any():
        missing = flops[flops[["clock", "q", "d"]].isna().any(axis=1)].instance.iloc[0]
        fail(f"no activity on the pins of {missing}")
    steady = flops[(flops.q == 0) & (flops.d == 0) & (flops.clock == CLOCK_DENSITY)]
    clock_pin = steady.groupby("type").total.median()
    if set(flops.type) - set(clock_pin.index):
        fail(f"no steady register of type {sorted(set(flops.type) - set(clock_pin.index))[0]}")
    flops["clock_pin"] = flops.type.map(clock_pin) * flops.clock / CLOCK_DENSITY
    flops["loads"] = (flops.q / (flops.clock / 2).where(flops.clock > 0)).fillna(0).clip(upper=1)
    flops["word"] = flops.instance.str.replace(r"\$.*$", "", regex=True).str.replace(r"\[\d+\]$", "", regex=True)
    list_table("Clock-pin power of a register with steady data, clocked every cycle",
               ["Cell", "Registers", "uW"],
               [[f"``{cell}``", f"{len(steady[steady.type == cell]):,}", mw(value * 1e3, 2)]
                for cell, value in clock_pin.items()])

    rows = []
    group_results = {}
    taken = pd.Series(False, index=flops.index)
    for label, pattern in REGISTER_GROUPS:
        members = flops[flops.instance.str.match(pattern) & ~taken]
        taken |= flops.instance.str.match(pattern)
        if members.empty:
            fail(f"no registers in group {label}")
        words = members.groupby("word").agg(loads=("loads", "max"), running=("clock", "max"))
        load_share = words.loads.mean()
        running = members.clock.mean() / CLOCK_DENSITY
        pin_power = members.clock_pin.sum()
        # A gated word is clocked only in the cycles that its busiest bit changes.
        saving = (members.clock_pin * (1 - members.word.map(words.loads))).sum()
        group_results[label] = (len(members), pin_power, saving, load_share)
        rows.append([label, f"{len(members):,}", share(running), share(load_share), mw(pin_power), mw(members.total.sum())])
    list_table("Register groups", ["Group", "Registers", "Clock runs", "Loads (D differs from Q)",
                                   "Clock pins (mW)", "Total (mW)"], rows)

    # Clock-class cells on data nets
    clock_cells = cells[cells.type.str.fullmatch(CLOCK_CLASS_CELL)]
    progress(f"reading {def_path} for {len(clock_cells)} clock-class cells")
    nets = read_input_nets(def_path, set(clock_cells.instance))
    clock_cells = clock_cells.assign(clock_net=[nets[name][1] for name in clock_cells.instance],
                                     density=[activity.get(f"{name}.A", (math.nan,))[0] for name in clock_cells.instance])
    on_data = clock_cells[~clock_cells.clock_net]
    if (clock_cells[clock_cells.clock_net].density < RING_DENSITY).any():
        fail("a clock-class cell on a clock net toggles slower than the ring clock")
    rows = []
    on_data = on_data.assign(group=on_data.instance.map(unit_of))
    for group, part in sorted(on_data.groupby("group"), key=lambda item: -len(item[1])):
        types = ", ".join(f"{n} {t}" for t, n in part.type.value_counts().items())
        rows.append([f"``{group}``", types, f"{len(part):,}", mw(part.total.sum(), 3)])
    rows.append(["Total", "", f"{len(on_data):,}", mw(on_data.total.sum(), 3)])
    list_table("Clock-class cells on data nets", ["Name", "Cells", "Count", "mW"], rows)
    progress(f"{len(on_data)} of {len(clock_cells)} clock-class cells sit on data nets")

    # Candidate savings
    copy_cells = gates[gates.is_copy]
    copy_internal = copy_cells[copy_cells.type == "sdlclkp_4"].internal.mean()
    copy_two = copy_cells[copy_cells.type == "sdlclkp_2"].internal.mean()

    def gate_cost(registers_gated, gates_added):
        copies = max(gates_added, math.ceil(registers_gated / COPIES_PER_GATE_SINK))
        return copies, copies * copy_internal

    rows = []
    sram_gates = 2 * len(macros)
    rows.append(["Gate each SRAM port clock by its select", mw(port_saving), mw(sram_gates * copy_internal),
                 mw(port_saving - sram_gates * copy_internal), f"{sram_gates} gates"])
    for label, gate_count in [("Due-time queues", 4), ("Trajectory state (values and rates)", 4),
                              ("Calibration FIFO storage", 8), ("Echo FIFO store", 8),
                              ("Configuration registers", 1)]:
        count, _, saving, _ = group_results[label]
        copies, cost = gate_cost(count, gate_count)
        rows.append([f"Gate the {label[0].lower() + label[1:]}", mw(saving), mw(cost), mw(saving - cost),
                     f"{gate_count} gates, {copies} copies"])

    resets = flops[flops.type.str.startswith("sdfrtp") & ~flops.instance.str.contains(r"_reset\.|\.u_link\.|first_stage|\.q\$")]
    reset_saving = sum(clock_pin[cell] - clock_pin[cell.replace("sdfrtp", "sdfxtp")] for cell in resets.type
                       if cell.replace("sdfrtp", "sdfxtp") in clock_pin.index)
    rows.append(["Remove asynchronous resets on datapath registers", mw(reset_saving), "0.00", mw(reset_saving),
                 f"{len(resets):,} ``sdfrtp`` to ``sdfxtp``"])

    taps = cells[cells.level == "Free taps"]
    tap_internal = taps.groupby("type").internal.mean()
    big_taps = taps[taps.type == "clkbuf_16"]
    tap_saving = len(big_taps) * (tap_internal["clkbuf_16"] - tap_internal["clkbuf_8"])
    rows.append(["Free taps from ``clkbuf_16`` to ``clkbuf_8``", mw(tap_saving), "0.00", mw(tap_saving),
                 f"{len(big_taps)} taps"])

    fours = copy_cells[copy_cells.type == "sdlclkp_4"]
    halved = 0.5 * copy_cells.internal.sum()
    rows.append(["One gate copy per 8 sinks instead of 4", mw(halved), "0.00", mw(halved),
                 f"{len(copy_cells):,} copies to about {len(copy_cells) // 2:,}"])
    smaller = len(fours) * (copy_internal - copy_two)
    rows.append(["Gate copies from ``sdlclkp_4`` to ``sdlclkp_2``", mw(smaller), "0.00", mw(smaller),
                 f"{len(fours):,} copies"])
    data_internal = on_data.internal.sum()
    rows.append(["Plain buffers for the clock-class cells on data nets", mw(data_internal), "0.00",
                 mw(data_internal), f"{len(on_data):,} cells"])
    list_table("Candidate changes", ["Change", "Saving (mW)", "Added gates (mW)", "Net (mW)", "Size"], rows)
    progress("done")


if __name__ == "__main__":
    main()
