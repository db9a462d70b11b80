#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import collections
import re
import struct
import sys
import zlib
from pathlib import Path

TILE_UM = 50.0


def fail(message):
    print(f"congestion_map: {message}")
    sys.exit(1)


def read_def(path, macro_sizes):
    """Die box and the SRAM boxes of a DEF, in um."""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    macros = []
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((x0, y0, x0 + width, y0 + height))
    return die_box, macros


def read_macro_sizes(folder):
    sizes = {}
    for lef in Path(folder).glob("*.lef"):
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no macro LEF in {folder}")
    return sizes


def read_report(path):
    """Each congested gcell edge: direction, overflow and box."""
    pattern = (r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
               r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    items = []
    for kind, overflow, *box in re.findall(pattern, path.read_text(), re.S):
        items.append((kind, int(overflow), [float(value) for value in box]))
    return items


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("macro_views", type=Path)
    parser.add_argument("image", type=Path)
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.report):
        if not path.is_file():
            fail(f"cannot read {path}")
    print(f"congestion_map: reading {arguments.def_file} and {arguments.report}")
    die, macros = read_def(arguments.def_file, read_macro_sizes(arguments.macro_views))
    items = read_report(arguments.report)
    if not items:
        fail(f"no congested edge in {arguments.report}")

    # Sum the overflow into square tiles
    tiles = collections.Counter()
    kinds = collections.Counter()
    for kind, overflow, (x0, y0, x1, y1) in items:
        tile = (int((x0 + x1) / 2 // TILE_UM), int((y0 + y1) / 2 // TILE_UM))
        tiles[tile] += overflow
        kinds[kind] += overflow
    total = sum(kinds.values())
    print(f"congestion_map: {len(items)} congested edges, overflow {total} tracks "
          + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(kinds.items())))
    print(f"congestion_map: hot spots, overflow summed over {TILE_UM:.0f} um tiles")
    for (column, row), overflow in tiles.most_common(12):
        print(f"congestion_map:   x {column * TILE_UM:7.0f} to {(column + 1) * TILE_UM:7.0f} um"
              f"  y {row * TILE_UM:7.0f} to {(row + 1) * TILE_UM:7.0f} um  overflow {overflow}")

    # Draw the die in grey, the SRAMs in blue and the tiles from yellow to red
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = arguments.width / die_width
    width, height = arguments.width, int(die_height * scale) + 1
    pixels = bytearray([40, 40, 40] * width * height)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, int((box[2] - die[0]) * scale) + 1)
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, int((die[3] - box[1]) * scale) + 1)
        for y in range(y0, y1):
            for x in range(x0, x1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 90, 150))
    worst = max(tiles.values())
    for (column, row), overflow in tiles.items():
        share = overflow / worst
        fill((column * TILE_UM, row * TILE_UM, (column + 1) * TILE_UM, (row + 1) * TILE_UM),
             (255, int(230 * (1 - share)), 0))
    write_png(arguments.image, width, height, pixels)
    print(f"congestion_map: wrote {arguments.image}")


if __name__ == "__main__":
    main()
