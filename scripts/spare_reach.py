#!/usr/bin/env python3
# Spare-cell reach of the registers

import argparse
import math
import os
import re
import sys
import time

REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df")
SPARE = re.compile(r"spare_(0|[1-9][0-9]*)_([A-Za-z0-9_]+)$")
FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap)_[0-9]+$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
WORST_LISTED = 10


def say(message):
    print(f"spare_reach: {message}", flush=True)


def fail(*messages):
    for message in messages:
        print(f"spare_reach: FAIL: {message}", flush=True)
    sys.exit(1)


def default_lef():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")


def read_sizes(paths):
    """Width and height of each LEF macro, and the names of the macros of class BLOCK"""
    sizes = {}
    blocks = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path} ({error.strerror})")
        macro = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}: unreadable SIZE of {macro}: {line.strip()}")
    if not sizes:
        fail(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes, blocks


def parse_component(statement):
    """Name, master and placement (x, y, orientation or None) of one component, or None."""
    words = statement.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words[3] not in ("+", ";"):
        return None
    for keyword in PLACEMENTS:
        try:
            index = words.index(keyword, 3)
        except ValueError:
            continue
        if words[index - 1] != "+" or len(words) < index + 6:
            return None
        if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
            return None
        try:
            return words[1], words[2], (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        except ValueError:
            return None
    return words[1], words[2], None


def parse_row(statement):
    """Origin, site count and site step of one ROW statement, or None. Only rows of one site's height."""
    words = statement.split()
    if len(words) != 14 or words[0] != "ROW" or words[5] not in ORIENTATIONS or words[6] != "DO" \
            or words[8] != "BY" or words[10] != "STEP" or words[13] != ";":
        return None
    try:
        x, y, count, lines, step = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
    except ValueError:
        return None
    if lines != 1 or count < 1 or step < 1:
        return None
    return x, y, count, step


def read_def(path):
    """Distance units, rows and components (first line, name, master, placement) of a DEF"""
    units = None
    declared = None
    rows = []
    components = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path} ({error.strerror})")
    with handle:
        lines = enumerate(handle, 1)
        # Find the units, the rows and the section head
        for number, line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                try:
                    units = int(text.split()[3])
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: unreadable UNITS statement: {text}")
            elif text.startswith("ROW "):
                row = parse_row(text)
                if row is None:
                    fail(f"{path} line {number}: unreadable ROW statement: {text}")
                rows.append(row)
            elif text.startswith("COMPONENTS"):
                words = text.split()
                if len(words) != 3 or words[0] != "COMPONENTS" or not words[1].isdigit() or words[2] != ";":
                    fail(f"{path} line {number}: unreadable COMPONENTS statement: {text}")
                declared = int(words[1])
                break
        if declared is None:
            fail(f"{path} has no COMPONENTS section")
        if not units:
            fail(f"{path} has no UNITS DISTANCE MICRONS statement ahead of COMPONENTS")

        # Read each component statement
        closed = False
        pending = []
        first = None
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("END COMPONENTS"):
                closed = True
                break
            if not pending:
                first = number
            pending.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            component = parse_component(statement)
            if component is None:
                fail(f"{path} line {first}: unreadable component: {statement[:200]}")
            components.append((first, *component))
    if pending:
        fail(f"{path} line {first}: component statement without its closing semicolon: {' '.join(pending)[:200]}")
    if not closed:
        fail(f"{path}: COMPONENTS section has no END COMPONENTS (truncated DEF)")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components, the section holds {len(components)}")
    return units, rows, components


def read_spare_nets(path):
    """Spare cells on a net other than their own cluster's tie net, with those nets, from a DEF's NETS"""
    used = {}
    declared = None
    count = 0
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                if text.startswith("NETS "):
                    words = text.split()
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path} line {number}: unreadable NETS statement: {text}")
                    declared = int(words[1])
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                count += 1
                net = text.split()[1]
            elif not text.startswith("("):
                net = None
                continue
            if net is None:
                continue
            for instance, pin in re.findall(r"\( (spare_\S+) (\S+) \)", text):
                match = SPARE.match(instance)
                if match and net != f"spare_{match.group(1)}_low":
                    used.setdefault(instance, set()).add(net)
        else:
            fail(f"{path}: " + ("no NETS section" if declared is None else "NETS section has no END NETS"))
    if count != declared:
        fail(f"{path}: NETS declares {declared} nets, the section holds {count}")
    return used


def placed_box(path, first, kind, name, master, placement, units, sizes):
    """Box of a placed component in um"""
    if placement is None:
        fail(f"{path} line {first}: {kind} {name} is not placed")
    if master not in sizes:
        fail(f"{path} line {first}: no LEF size for {master} of {kind} {name}")
    x, y, orientation = placement
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    left = x / units
    bottom = y / units
    return (left, bottom, left + width, bottom + height)


def read_components(path, sizes):
    spares = {}
    registers = []
    units, _, components = read_def(path)
    for first, name, master, placement in components:
        if name.startswith("spare"):
            match = SPARE.match(name)
            if not match:
                fail(f"{path} line {first}: cannot parse spare name {name} (expected spare_<cluster>_<part>)")
            kind = "spare"
        elif REGISTER.match(master):
            kind = "register"
        else:
            continue
        box = placed_box(path, first, kind, name, master, placement, units, sizes)
        if kind == "register":
            registers.append((name, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        else:
            if name in spares:
                fail(f"{path} line {first}: spare {name} appears twice")
            width = box[2] - box[0]
            spares[name] = (int(match.group(1)), master, box, width * (box[3] - box[1]))
    return len(components), spares, registers


def read_room(path, sizes, blocks, halo):
    """Free runs of sites of a start layout, by row line: (bottom, height, [(left, right, step)]) in um.
    Fill and decap cells count as free; every other cell, a halo round each macro and the gaps
    between the rows of one line count as taken."""
    units, rows, components = read_def(path)
    if not rows:
        fail(f"{path} has no ROW statements")
    lines = {}
    for x, y, count, step in rows:
        lines.setdefault(y, []).append((x, x + count * step))
    steps = {step for _, _, _, step in rows}
    if len(steps) != 1:
        fail(f"{path}: rows of {len(steps)} site widths; the room survey reads rows of one site width")
    step = steps.pop()
    bottoms = sorted(lines)
    if len(bottoms) < 2:
        fail(f"{path}: {len(bottoms)} row line; the room survey needs two to know the row height")
    pitches = {upper - lower for lower, upper in zip(bottoms, bottoms[1:])}
    if len(pitches) != 1:
        fail(f"{path}: row lines at {len(pitches)} pitches; the room survey reads evenly spaced rows")
    height = pitches.pop()
    base = bottoms[0]

    # Spans taken on each row line, in database units
    taken = {bottom: [] for bottom in bottoms}
    for bottom, segments in lines.items():
        segments.sort()
        for (_, right), (left, _) in zip(segments, segments[1:]):
            taken[bottom].append((right, left))
    for first, name, master, placement in components:
        if FILL.match(master):
            continue
        box = placed_box(path, first, "component", name, master, placement, units, sizes)
        margin = halo if master in blocks else 0.0
        left, low, right, high = (round((value + sign * margin) * units) for value, sign in
                                  zip(box, (-1, -1, 1, 1)))
        first_line = max(0, (low - base) // height)
        last_line = min(len(bottoms) - 1, -((base - high) // height) - 1)
        for index in range(first_line, last_line + 1):
            taken[base + index * height].append((left, right))

    # Free runs between the taken spans, on whole sites
    room = []
    for bottom in bottoms:
        origin = min(left for left, _ in lines[bottom])
        end_x = max(right for _, right in lines[bottom])
        runs = []
        start = origin
        for low, high in sorted(taken[bottom]):
            end = origin + ((low - origin) // step) * step
            if end > start:
                runs.append((start / units, min(end, end_x) / units, step / units))
            start = max(start, origin - ((origin - high) // step) * step)
        if start < end_x:
            runs.append((start / units, end_x / units, step / units))
        room.append((bottom / units, height / units, runs))
    return room


def nearest_room(x, y, room, width):
    """Distance in um from a point to the centre of the nearest free place of a given width"""
    best = math.inf
    for bottom, height, runs in room:
        centre_y = bottom + height / 2
        if abs(centre_y - y) >= best:
            continue
        for left, right, step in runs:
            sites = math.ceil(width / step - 1e-9)
            if (right - left) / step < sites - 1e-9:
                continue
            span = sites * step
            centre_x = min(max(x, left + span / 2), right - span / 2)
            best = min(best, math.hypot(centre_x - x, centre_y - y))
    return best


def build_clusters(spares):
    clusters = {}
    masters = {}
    for index, master, box, area in spares.values():
        cluster = clusters.setdefault(index, {"box": list(box), "cells": 0, "area": 0.0})
        merged = cluster["box"]
        merged[0] = min(merged[0], box[0])
        merged[1] = min(merged[1], box[1])
        merged[2] = max(merged[2], box[2])
        merged[3] = max(merged[3], box[3])
        cluster["cells"] += 1
        cluster["area"] += area
        count, total = masters.get(master, (0, 0.0))
        masters[master] = (count + 1, total + area)
    for cluster in clusters.values():
        left, bottom, right, top = cluster["box"]
        cluster["centre"] = ((left + right) / 2, (bottom + top) / 2)
        cluster["nearest"] = 0
        cluster["farthest"] = None
    return clusters, masters


def nearest_clusters(registers, clusters):
    centres = [(index, cluster["centre"][0], cluster["centre"][1]) for index, cluster in sorted(clusters.items())]
    results = []
    for name, master, x, y in registers:
        best_index = None
        best_square = math.inf
        for index, centre_x, centre_y in centres:
            square = (x - centre_x) ** 2 + (y - centre_y) ** 2
            if square < best_square:
                best_square = square
                best_index = index
        distance = math.sqrt(best_square)
        results.append((distance, name, master, best_index))
        cluster = clusters[best_index]
        cluster["nearest"] += 1
        if cluster["farthest"] is None or distance > cluster["farthest"]:
            cluster["farthest"] = distance
    return results


def write_report(path, def_path, limit, clusters, beyond, rooms):
    rows = [f"# Spare-cell clusters of {def_path}, reach limit {limit:g} um",
            f"{'cluster':>7} {'centre_x_um':>11} {'centre_y_um':>11} {'cells':>5} {'area_um2':>9} "
            f"{'registers':>9} {'farthest_um':>11}"]
    for index, cluster in sorted(clusters.items()):
        farthest = "-" if cluster["farthest"] is None else f"{cluster['farthest']:.2f}"
        rows.append(f"{index:>7} {cluster['centre'][0]:>11.2f} {cluster['centre'][1]:>11.2f} {cluster['cells']:>5} "
                    f"{cluster['area']:>9.2f} {cluster['nearest']:>9} {farthest:>11}")
    if beyond:
        rows.append(f"# Registers beyond {limit:g} um, with the nearest room for the widest spare cell in the "
                    f"start layout (- where no start layout was read)")
        rows.append(f"{'register':<60} {'distance_um':>11} {'cluster':>7} {'room_um':>8}")
        for distance, name, _, index in beyond:
            room = f"{rooms[name]:.2f}" if name in rooms else "-"
            rows.append(f"{name:<60} {distance:>11.2f} {index:>7} {room:>8}")
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def read_listed(path, key):
    """Count and farthest reach of the miss that the row lists, or None without a row."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = [line for line in open(path).read().splitlines() if line.split(" ", 1)[0] == key]
    if not rows:
        say(f"{path} has no row {key}, so no miss is listed")
        return None
    match = re.search(r"([\d,]+) flip-flops .*?\b(\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) um", rows[-1])
    if len(rows) > 1 or match is None:
        fail(f"cannot read the row {key} of {path}: it must stand once and give 'N flip-flops' and 'A to B um'")
    return int(match.group(1).replace(",", "")), float(match.group(3))


def main():
    parser = argparse.ArgumentParser(description="Check that every register of a placed DEF lies within a "
                                     "distance of a spare-cell cluster (instances spare_<cluster>_<part>).")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the PDK's sky130_fd_sc_hd LEF)")
    parser.add_argument("--limit", type=float, default=150.0, help="largest register-to-cluster distance in um")
    parser.add_argument("--report", help="cluster table to write")
    parser.add_argument("--start", metavar="DEF", help="layout that the spares were added to: for each register "
                        "beyond the limit, report the nearest room there for the widest spare cell")
    parser.add_argument("--halo", type=float, help="macro halo in um that the room survey counts as taken "
                        "(needed with --start)")
    parser.add_argument("--pending", help="open items file whose row --row lists a miss of this check")
    parser.add_argument("--row", help="key of that row, which must give 'N flip-flops' and 'A to B um'")
    args = parser.parse_args()
    if args.start and args.halo is None:
        parser.error("--start needs --halo")
    if bool(args.pending) != bool(args.row):
        parser.error("--pending and --row go together")
    listed = read_listed(args.pending, args.row) if args.row else None
    started = time.monotonic()

    # Clear an old table so that a failed run leaves none behind
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    # Read the cell sizes
    lef_paths = args.lef or [default_lef()]
    sizes, blocks = read_sizes(lef_paths)
    say(f"read {len(sizes)} cell sizes from {', '.join(lef_paths)}")

    # Read the components
    say(f"reading COMPONENTS of {args.def_path}")
    counted, spares, registers = read_components(args.def_path, sizes)
    say(f"read {counted} components in {time.monotonic() - started:.1f} s")

    # Drop the spare cells that an ECO has used, and each cluster whose flip-flop is used
    say(f"reading NETS of {args.def_path} for spare cells in use")
    used = read_spare_nets(args.def_path)
    dropped = sorted({spares[name][0] for name in used if name in spares and SPARE.match(name).group(2) == "flop"})
    say(f"spare cells in use: {len(used)}" + (f" ({', '.join(sorted(used))})" if used else ""))
    say(f"clusters dropped, their flip-flop in use: {len(dropped)}" +
        (f" ({', '.join(str(index) for index in dropped)})" if dropped else ""))
    spares = {name: spare for name, spare in spares.items() if name not in used and spare[0] not in dropped}

    # Group the spares
    clusters, masters = build_clusters(spares)
    say(f"clusters: {len(clusters)}")
    say(f"spare cells: {len(spares)}, area {sum(area for _, area in masters.values()):.2f} um2")
    for master, (count, area) in sorted(masters.items()):
        say(f"spare master {master}: {count} cells, {area:.2f} um2")
    if clusters:
        widest = max(clusters, key=lambda index: max(clusters[index]["box"][2] - clusters[index]["box"][0],
                                                     clusters[index]["box"][3] - clusters[index]["box"][1]))
        left, bottom, right, top = clusters[widest]["box"]
        say(f"largest cluster box: cluster {widest}, {right - left:.2f} x {top - bottom:.2f} um")
    say(f"registers found: {len(registers)}")
    problems = []
    if not spares:
        problems.append("no spare cells (no instance named spare_<cluster>_<part>)")
    if not registers:
        problems.append("no registers (no sky130_fd_sc_hd__ df, sdf, edf or sedf master outside the spares)")
    if problems:
        fail(*problems)

    # Measure each register's reach
    results = nearest_clusters(registers, clusters)
    results.sort(reverse=True)
    distance, name, master, index = results[0]
    # Allow a nanometre over the limit, so that a register placed exactly at it is not failed on rounding
    beyond = [result for result in results if result[0] > args.limit + 1e-3]
    say(f"registers checked: {len(results)}")
    say(f"worst register: {name} ({master}) {distance:.2f} um from cluster {index}")
    say(f"registers beyond {args.limit:g} um: {len(beyond)}")

    # Reach of each spare master alone, for information: a cluster whose runs stand apart has its
    # centre away from some of its cells. The verdict rests on the clusters' centres.
    spread = sorted((max(cluster["box"][2] - cluster["box"][0], cluster["box"][3] - cluster["box"][1]), index)
                    for index, cluster in clusters.items())
    say(f"cluster extent: {sum(1 for extent, _ in spread if extent > 40.0)} of {len(spread)} clusters span more "
        f"than 40 um")
    for master in sorted(masters):
        points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, spare_master, box, _ in spares.values()
                  if spare_master == master]
        worst_distance, worst_name, count = -1.0, None, 0
        for name, _, x, y in registers:
            nearest = math.sqrt(min((x - px) ** 2 + (y - py) ** 2 for px, py in points))
            if nearest > args.limit + 1e-3:
                count += 1
            if nearest > worst_distance:
                worst_distance, worst_name = nearest, name
        say(f"reach of {master} alone (information): worst {worst_name} {worst_distance:.2f} um, "
            f"{count} registers beyond {args.limit:g} um")

    # Survey the start layout's room for the widest spare cell near each register beyond the limit
    rooms = {}
    if args.start and beyond:
        widest_master = max(masters, key=lambda master: (sizes[master][0], master))
        width = sizes[widest_master][0]
        say(f"reading the room of {args.start}: fill and decap cells free, other cells and a {args.halo:g} um "
            f"halo round each macro taken")
        room = read_room(args.start, sizes, blocks, args.halo)
        say(f"room survey: nearest free place for {widest_master} ({width:g} um) in the start layout, for each "
            f"of the {len(beyond)} registers beyond {args.limit:g} um")
        positions = {name: (x, y) for name, _, x, y in registers}
        for distance, name, master, index in beyond:
            rooms[name] = nearest_room(*positions[name], room, width)
        within = [name for name in rooms if rooms[name] <= args.limit + 1e-3]
        say(f"room survey: {len(within)} of {len(beyond)} registers beyond the limit had room for {widest_master} "
            f"within {args.limit:g} um in the start layout; nearest room for the others "
            f"{min(rooms.values()):.2f} to {max(rooms.values()):.2f} um")
    for distance, name, master, index in beyond[:WORST_LISTED]:
        survey = f"; room for the widest spare at {rooms[name]:.2f} um in the start layout" if name in rooms else ""
        say(f"  {name} ({master}) {distance:.2f} um from cluster {index}{survey}")
    if len(beyond) > WORST_LISTED:
        say(f"  and {len(beyond) - WORST_LISTED} more")

    if args.report:
        write_report(args.report, args.def_path, args.limit, clusters, beyond, rooms)
        say(f"wrote {args.report}")
    say(f"finished in {time.monotonic() - started:.1f} s")

    if beyond and listed:
        count, reach = listed
        farthest = beyond[0][0]
        # The row gives whole micrometres
        if len(beyond) <= count and round(farthest) <= reach:
            print(f"spare_reach: OPEN: {len(beyond)} registers beyond {args.limit:g} um, up to {farthest:.2f} um, "
                  f"within the miss that {args.pending} lists as {args.row} ({count} flip-flops, up to {reach:g} um)")
            return
        say(f"the miss exceeds the one that {args.pending} lists as {args.row} ({count} flip-flops, up to "
            f"{reach:g} um)")
    if beyond:
        fail(f"{len(beyond)} of {len(results)} registers lie beyond {args.limit:g} um of every spare cluster")
    print(f"spare_reach: PASS: {len(results)} registers within {args.limit:g} um of {len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
