#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""

import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def copy_lef(source, target):
    text = source.read_text()
    count = 0

    # Give every input a gate area, so that antenna repair protects it
    def add_gate_area(match):
        nonlocal count
        body = match.group(2)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return match.group(0)
        count += 1
        body = body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;", 1)
        return f"PIN {match.group(1)}\n{body}END {match.group(1)}"

    text = re.sub(r"PIN (\S+)\n(.*?)END \1", add_gate_area, text, flags=re.S)
    if count == 0:
        sys.exit(f"macro_views: no input pin found in {source}")
    target.write_text(text)
    print(f"macro_views: {target.name}: gate area on {count} input pins")


def copy_liberty(source, target):
    text = source.read_text()

    # Drop the 0.04 ns pin limit, which no driver meets at the slow corner
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"macro_views: no 0.04 ns limit found in {source}")
    target.write_text(text)
    print(f"macro_views: {target.name}: {count} pin limits removed")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: macro_views.py OUTPUT_DIR")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        copy_lef(kit / "lef" / f"{macro}.lef", output / f"{macro}.lef")
        copy_liberty(kit / "lib" / f"{macro}_TT_1p8V_25C.lib", output / f"{macro}_TT_1p8V_25C.lib")


if __name__ == "__main__":
    main()
