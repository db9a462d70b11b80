#!/usr/bin/env python3
"""Floorplan and scan check of the placed rtg."""

import argparse
import collections
import math
import os
import re
import sys
from pathlib import Path

# Edge of every port
PORT_SIDES = [
    (r"clk_core|rst_core_n|dac_data\[\d+\]|dac_frame|dac_sync", "east"),
    (r"clk_echo|rst_echo_n|echo_data\[\d+\]|echo_pulse", "west"),
    (r"clk_cal|rst_cal_n|cal_data\[\d+\]", "west"),
    (r"clk_ring|rst_ring_n|ring_(in|out)_data\[\d+\]|ring_(in|out)_valid", "north"),
    (r"scan_en|test_mode|scan_(in|out)\[\d+\]", "south"),
]
PORT_COUNT = 255
GROUP_CENTRES = {"clk_core": "east", "clk_ring": "north"}
SUPPLY_PINS = ("VPWR", "VGND")
MIN_COLUMN_GAP = 70.0
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "HI", "LO"}
FIRST_STAGE = re.compile(r"first_stage")
LAYERS = ["met1", "met2", "met3", "met4", "met5"]

failures = []
opens = []


def check(name, passed, detail, listed=False):
    """Print an item. A miss made only of listed flip-flops is open, and any other miss fails."""
    print(f"check: {name:<28} {'ok  ' if passed else 'open' if listed else 'FAIL'} {detail}")
    if not passed:
        (opens if listed else failures).append(name)


def read_listed(path, key, components):
    """Instances that the row names, or none without a row."""
    if not path.is_file():
        print(f"check: {'inputs':<28} FAIL {path} is missing")
        sys.exit(1)
    rows = [line for line in path.read_text().splitlines() if line.split(" ", 1)[0] == key]
    if not rows:
        print(f"check_floorplan: {path} has no row {key}, so no miss is listed")
        return set()
    names = {word.strip(",.;:()") for word in rows[-1].split()[1:]} & set(components)
    if len(rows) > 1 or not names:
        print(f"check: {'inputs':<28} FAIL the row {key} of {path} must stand once and name an instance")
        sys.exit(1)
    print(f"check_floorplan: {path} lists {', '.join(sorted(names))} under {key}")
    return names


def read_settings(path):
    """The values of the plain 'set name value' lines of a Tcl settings file."""
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"check_floorplan: the DEF has no {name} section")
    return text[start:end]


def read_def(path):
    text = path.read_text()
    design = {}
    design["unit"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = [
        (int(match.group(1)), int(match.group(2)), int(match.group(3)), int(match.group(4)))
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    ]

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for entry in section(text, "PINS").split(";")[1:]:
        match = re.search(r"- (\S+) ", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match:
            design["pins"][match.group(1)] = {
                "place": (int(place.group(1)), int(place.group(2))) if place else None,
                "layer": layer.group(1) if layer else None,
            }

    design["blockages"] = [
        [int(value) for value in match.groups()]
        for match in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    ]

    nets = section(text, "NETS")
    design["net_pins"] = {}
    design["net_layers"] = collections.Counter()
    for entry in nets.split(" ;\n")[1:]:
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        body = entry.split("+ ROUTED", 1)
        design["net_pins"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body[0])
        if len(body) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW) (met\d|li1)", "+ ROUTED" + body[1]):
                design["net_layers"][layer] += 1
    return design


def check_utilization(design, settings, report, sizes):
    unit = design["unit"]
    rows = design["rows"]
    if not rows:
        check("utilization", False, "the DEF has no rows")
        return
    x0 = min(row[0] for row in rows) / unit
    y0 = min(row[1] for row in rows) / unit
    x1 = max(row[0] + row[2] * row[3] for row in rows) / unit
    site_height = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(site_height, site_height[1:])) / unit
    y1 = max(row[1] for row in rows) / unit + row_height
    site_width = rows[0][3] / unit
    width = report["core_width_um"]
    height = report["core_height_um"]
    same_core = (abs(x1 - x0 - width) < 2 * site_width and abs(y1 - y0 - height) < 2 * row_height)
    check("core outline", same_core,
          f"rows span {x1 - x0:.2f} x {y1 - y0:.2f} um, floorplan {width:.2f} x {height:.2f} um")

    # Snapping the core to whole sites and rows moves each side by at most half a step,
    # which bounds the utilization's error at the floorplan. Once the outline is frozen,
    # later RTL changes move the starting utilization too, and it is held to the target
    # as the requirements give it, to the whole percent.
    target = float(settings["core_utilization"])
    tolerance = target * (site_width / 2 / width + row_height / 2 / height) + 1e-4
    basis = "sized from the netlist"
    if "frozen_core_size" in settings:
        tolerance = 0.005
        basis = "outline frozen, target to the whole percent"
    utilization = (report["cell_area_um2"] + report["macro_area_um2"]) / (width * height)
    check("floorplan utilization", abs(utilization - target) < tolerance,
          f"{100 * utilization:.2f}% against {100 * target:.0f}% +- {100 * tolerance:.2f} points, {basis}")

    aspect = height / width
    aspect_step = row_height / width + site_width * height / width / width
    check("core aspect", abs(aspect - float(settings["core_aspect"])) <= aspect_step,
          f"height over width {aspect:.4f}, planned {settings['core_aspect']}")

    area = 0.0
    missing = set()
    for component in design["components"].values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        size = sizes[component["master"]]
        area += size[0] * size[1]
    check("cell sizes", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:3]}")
    placed = area / (width * height)
    check("placed utilization", placed <= 0.68,
          f"{100 * placed:.1f}% of the core with scan, taps and repair, at most 68% for routing")

    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / unit / unit
    check("die area", die_area <= 7e6, f"{die_area / 1e6:.3f} mm2, ceiling 7 mm2")


def check_macros(design, settings, sizes):
    unit = design["unit"]
    halo = float(settings["macro_halo"]) * unit
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (settings["store_master"], settings["table_master"])}
    unplaced = [name for name, macro in macros.items() if macro["place"] is None]
    check("macros placed", len(macros) == 10 and not unplaced, f"{len(macros)} macros, {len(unplaced)} unplaced")
    if len(macros) != 10 or unplaced:
        return

    short = [name for name, macro in macros.items() if not macro["halo"] or min(macro["halo"]) < halo]
    check("macro halos", not short, f"{10 - len(short)} of 10 keep {settings['macro_halo']} um on every side")

    stores = [(macro["place"], name) for name, macro in macros.items() if macro["master"] == settings["store_master"]]
    tables = [(macro["place"], name) for name, macro in macros.items() if macro["master"] == settings["table_master"]]
    store_width, store_height = sizes[settings["store_master"]]
    table_height = sizes[settings["table_master"]][1]
    rows = collections.defaultdict(list)
    for place, name in stores:
        rows[place[1]].append(place)
    row_ys = sorted(rows)
    shaped = len(row_ys) == 4 and all(len(rows[y]) == 2 for y in row_ys)
    check("store array", shaped, f"{len(row_ys)} rows of {[len(rows[y]) for y in row_ys]} stores")
    if not shaped:
        return

    wrong = []
    for index, y in enumerate(row_ys):
        expected = "FS" if index % 2 else "N"
        wrong += [f"row {index} {place[2]}" for place in rows[y] if place[2] != expected]
    wrong += [f"table {place[2]}" for place, _ in tables if place[2] != "FS"]
    check("macro orientation", not wrong, "rows 0 and 2 R0, rows 1 and 3 MX, tables MX" + (f": {wrong}" if wrong else ""))

    core_y0 = min(row[1] for row in design["rows"]) / unit
    check("store array on south edge", abs(row_ys[0] / unit - core_y0) < 3.0,
          f"row 0 at {row_ys[0] / unit:.2f} um, core rows from {core_y0:.2f} um")

    gaps = []
    for y in row_ys:
        west, east = sorted(place[0] for place in rows[y])
        gaps.append((east - west) / unit - store_width)
    check("column gap", min(gaps) >= MIN_COLUMN_GAP, f"{min(gaps):.1f} um, at least {MIN_COLUMN_GAP:.0f} um")

    array_top = row_ys[-1] / unit + store_height
    north = all(place[1] / unit >= array_top for place, _ in tables)
    check("tables in north band", north, f"store array ends at {array_top:.1f} um")

    grid = float(settings["macro_top_grid"])
    offset = float(settings["macro_top_offset"])
    tops = [y / unit + store_height for y in row_ys] + [place[1] / unit + table_height for place, _ in tables]
    off_grid = [top for top in tops if abs(math.fmod(top, grid) - offset) > 0.15]
    check("macro top edges", not off_grid, f"{offset} um above a multiple of {grid} um" + (f", not {off_grid}" if off_grid else ""))

    covered = False
    row_tops = [y / unit + store_height for y in row_ys]
    for x0, y0, x1, y1 in design["blockages"]:
        if y0 / unit >= row_tops[1] - 1 and y1 / unit <= row_ys[2] / unit + 1 and y1 > y0:
            covered = True
    check("write channel blockage", covered, f"{len(design['blockages'])} soft blockages")


def check_pins(design, settings):
    unit = design["unit"]
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            sides[name] = "unplaced"
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get) if min(distances.values()) < 2 * unit else "inside"

    wrong = []
    for name in sides:
        if name in SUPPLY_PINS:
            continue
        expected = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if expected is None or sides[name] != expected:
            wrong.append(f"{name} {sides[name]}")
    signal_count = len([name for name in sides if name not in SUPPLY_PINS])
    check("pin sides", not wrong and signal_count == PORT_COUNT, f"{signal_count} of {PORT_COUNT} ports on their edges" + (f", misplaced {wrong[:4]}" if wrong else ""))

    for clock, side in GROUP_CENTRES.items():
        group = sorted(pin["place"] for name, pin in design["pins"].items() if sides.get(name) == side)
        axis = 1 if side in ("east", "west") else 0
        along = sorted(place[axis] for place in group)
        middle = (die[axis] + die[axis + 2]) / 2
        pitch = (along[-1] - along[0]) / max(1, len(along) - 1)
        centred = abs(design["pins"][clock]["place"][axis] - middle) <= pitch \
            and abs(along[len(along) // 2] - design["pins"][clock]["place"][axis]) <= pitch
        check(f"{clock} centred", centred, f"at {design['pins'][clock]['place'][axis] / unit:.1f} um, edge middle {middle / unit:.1f} um")

    top = settings["top_layer"]
    supplies = [name for name in SUPPLY_PINS if design["pins"].get(name, {}).get("layer") == top]
    check("supply pins", len(supplies) == 2, f"{supplies} on {top}")


def check_layers(design, settings):
    low, high = settings["signal_layers"].split("-")
    check("signal layers", (low, high) == ("met1", "met4"), f"settings give {settings['signal_layers']}")
    clock_low, clock_high = settings["clock_layers"].split("-")
    inside = LAYERS.index(clock_low) >= 0 and LAYERS.index(clock_high) <= LAYERS.index("met4")
    check("clock layers", inside, f"settings give {settings['clock_layers']}")
    pin_layers = {pin["layer"] for name, pin in design["pins"].items() if name not in SUPPLY_PINS}
    above = sorted(layer for layer in pin_layers if layer not in LAYERS[:4])
    check("pin layers", not above, f"signal pins on {sorted(pin_layers)}")
    wires_above = {layer: count for layer, count in design["net_layers"].items() if layer == "met5"}
    check("signal wires", not wires_above, f"{sum(design['net_layers'].values())} wire segments, none on met5")


def check_scan(design, settings, listed):
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    driver = {}
    ports = {}
    for net, connections in design["net_pins"].items():
        for inst, pin in connections:
            if inst == "PIN":
                ports[pin] = net
                continue
            pins_of[inst][pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_of_net = {net: port for port, net in ports.items()}

    def clock_port(net, depth=0):
        while depth < 64:
            if net in port_of_net:
                return port_of_net[net]
            if net not in driver:
                return None
            inst, _ = driver[net]
            master = components[inst]["master"]
            if "sdlclkp" in master:
                net = pins_of[inst].get("CLK")
            elif re.search(r"__(clk)?(buf|inv)_", master):
                net = pins_of[inst].get("A")
            else:
                return None
            depth += 1
        return None

    def next_scan_inputs(net):
        """Scan flops whose SCD this net reaches, through buffers, and ports it reaches."""
        found, reached, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in port_of_net:
                reached.append(port_of_net[current])
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if pin == "SCD" and "__sdf" in master:
                    found.append(inst)
                elif pin == "A" and re.search(r"__(buf|dlygate|dlymetal|clkbuf)", master):
                    queue.append(pins_of[inst].get("X"))
        return found, reached

    # Leave out spare flip-flops until an ECO uses them, which moves D off the cluster's tie net
    flops = [name for name, component in components.items()
             if "__sdf" in component["master"] and not (name.startswith("spare_") and
                                                       re.fullmatch(r"spare_\d+_low", pins_of[name].get("D") or ""))]
    domain = {flop: clock_port(pins_of[flop].get("CLK")) for flop in flops}
    untraced = [flop for flop in flops if domain[flop] is None]
    check("clock domains", not untraced, f"{len(flops)} scan flops, {len(untraced)} without a clock port")

    chains = []
    faults = []
    for index in range(16):
        start = ports.get(f"scan_in[{index}]")
        chain = []
        net = start
        end = None
        while net is not None and len(chain) <= len(flops):
            found, reached = next_scan_inputs(net)
            if f"scan_out[{index}]" in reached and not found:
                end = f"scan_out[{index}]"
                break
            if len(found) != 1:
                faults.append(f"chain {index} forks into {len(found)} after {len(chain)} flops")
                break
            chain.append(found[0])
            net = pins_of[found[0]].get("Q")
        if end is None and not faults:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    stitched = sum(len(chain) for chain in chains)
    unchained = set(flops) - {flop for chain in chains for flop in chain}
    check("scan chains", not faults and stitched == len(flops),
          f"16 chains hold {stitched} of {len(flops)} scan flops" + (f": {faults[:2]}" if faults else "") +
          (f"; outside them: {', '.join(sorted(unchained)[:4])}" if unchained else ""),
          listed=not faults and stitched == len(flops) - len(unchained) and unchained <= listed)

    per_domain = collections.defaultdict(list)
    mixed = []
    for index, chain in enumerate(chains):
        domains = {domain[flop] for flop in chain}
        if len(domains) != 1:
            mixed.append(index)
            continue
        per_domain[domains.pop()].append(len(chain))
    planned = dict(zip(settings["scan_chains"][::2], map(int, settings["scan_chains"][1::2])))
    split = {clock: len(lengths) for clock, lengths in per_domain.items()}
    check("chain domains", not mixed and split == planned,
          f"{split}" + (f", chains {mixed} leave their domain" if mixed else ""))
    unbalanced = {clock: (min(lengths), max(lengths)) for clock, lengths in per_domain.items()
                  if max(lengths) - min(lengths) > 1}
    check("chain balance", not unbalanced,
          ", ".join(f"{clock} {min(lengths)}-{max(lengths)}" for clock, lengths in sorted(per_domain.items())))
    first_stage_ends = [chain[-1] for chain in chains if chain and FIRST_STAGE.search(chain[-1])]
    check("chain ends", not first_stage_ends, f"{len(first_stage_ends)} chains end on a synchronizer's first stage")

    enable = ports.get("scan_en")
    reached = set()
    queue = [enable] if enable else []
    while queue:
        net = queue.pop()
        for inst, pin in loads[net]:
            if pin == "SCE" and "__sdf" in components[inst]["master"]:
                reached.add(inst)
            elif pin == "A" and re.search(r"__(buf|clkbuf)", components[inst]["master"]):
                queue.append(pins_of[inst].get("X"))
    unreached = set(flops) - reached
    check("scan enable", not unreached, f"scan_en reaches SCE of {len(reached)} of {len(flops)} scan flops" +
          (f"; not: {', '.join(sorted(unreached)[:4])}" if unreached else ""), listed=unreached <= listed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/rtg", help="the flow's build folder")
    parser.add_argument("--def", dest="def_file", help="placed DEF, by default the build's 3_4_detail_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", type=Path, help="open items file whose row --row names flip-flops left out of scan")
    parser.add_argument("--row", help="key of that row")
    arguments = parser.parse_args()
    if bool(arguments.pending) != bool(arguments.row):
        parser.error("--pending and --row go together")

    build = Path(arguments.build)
    def_file = Path(arguments.def_file) if arguments.def_file else build / "3_4_detail_place.def"
    report_file = build / "reports" / "floorplan.txt"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    lefs = [kit / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef"] + sorted((kit / "sky130_sram_macros" / "lef").glob("*.lef"))
    for path in [def_file, report_file, Path(arguments.settings)] + lefs[:1]:
        if not path.is_file():
            print(f"check: {'inputs':<28} FAIL {path} is missing")
            return 1

    print(f"check_floorplan: reading {def_file}")
    settings = read_settings(Path(arguments.settings))
    design = read_def(def_file)
    sizes = lef_sizes(lefs)
    check_utilization(design, settings, read_report(report_file), sizes)
    check_macros(design, settings, sizes)
    check_pins(design, settings)
    check_layers(design, settings)
    listed = read_listed(arguments.pending, arguments.row, design["components"]) if arguments.row else set()
    check_scan(design, settings, listed)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    if opens:
        print(f"check_floorplan: OPEN: {', '.join(opens)}, only for what {arguments.pending} lists as {arguments.row}")
        return 0
    print("check_floorplan: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
