#!/usr/bin/env python3
"""Slack gate on the flow's last routed stage."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["5_4_eco", "5_3_detail_route"]
FIELDS = re.compile(r"wns\s+(-?[\d.]+) ns\s+tns\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages_file", type=Path)
    parser.add_argument("--pending", type=Path, nargs="+", default=[Path("tb/pending")])
    parser.add_argument("--name", default="rtg_110", help="configuration whose constraints the flow times")
    arguments = parser.parse_args()

    # Find the last line of the latest routed stage
    lines = arguments.stages_file.read_text().splitlines()
    found = None
    for stage in STAGES:
        rows = [line for line in lines if line.split() and line.split()[0] == stage]
        if rows:
            found = (stage, rows[-1])
            break
    if found is None:
        print(f"slack_gate: FAIL: no routed stage in {arguments.stages_file}")
        return 1
    stage, row = found
    match = FIELDS.search(row)
    if not match:
        print(f"slack_gate: FAIL: cannot read the slack of {stage}: {row}")
        return 1
    setup, total, hold = (float(value) for value in match.groups())
    print(f"slack_gate: {stage}: setup {setup:.3f} ns, total {total:.3f} ns, hold {hold:.3f} ns")

    # Accept a miss only where the open items list it
    pending = "".join(path.read_text() for path in arguments.pending if path.exists())
    listed = re.search(rf"^{re.escape(arguments.name)}:slack\b", pending, re.M) is not None
    misses = [name for name, value in (("setup", setup), ("hold", hold)) if value < 0]
    if misses and not listed:
        print(f"slack_gate: FAIL: negative {' and '.join(misses)} slack that the open items do not list under {arguments.name}:slack")
        return 1
    print("slack_gate: PASS" if not misses else f"slack_gate: misses listed under {arguments.name}:slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
