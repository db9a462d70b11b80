#!/usr/bin/env python3
"""Worst setup slack by group of ends, from a sign-off run's timing tables.

Reads TIMING/MODE/CORNER/sta.tsv of a finished sign-off run (the folder given to
'signoff run --out', or build/signoff/NAME) and prints, for each group of ends, how many
ends the table lists and the worst setup or recovery slack among them. A group is the
output port's bus for output ends, the input port's bus for paths that start at an input,
'recovery' for reset pins, 'macro pins' for ends on an SRAM, and otherwise the end's unit
(its first instance name). The table lists the worst ends of the run, not every end, so a
group that does not appear has no end among them.

This only sorts what the sign-off run wrote. It fails on a missing table, on a line that it
cannot read and on a table with no setup ends.
"""

import argparse
import re
import sys
from pathlib import Path

SETUP_KINDS = {"setup", "output setup", "recovery"}


def unit_of(name):
    match = re.match(r"([A-Za-z0-9_]+(?:\[[0-9]+\])?)[./]", name)
    return match.group(1) if match else "top"


def group_of(kind, end, start):
    if kind == "output setup":
        return "outputs " + re.sub(r"\[.*", "", end)
    if kind == "recovery":
        return "recovery"
    if "/" not in start:
        return "inputs " + re.sub(r"\[.*", "", start)
    if "u_macro/" in end:
        return "macro pins"
    return unit_of(end)


def read_table(path):
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"slack_groups: {path}:{number}: expected 7 fields, found {len(fields)}")
        _, bound, kind, _, value, end, start = fields
        try:
            slack = float(value)
        except ValueError:
            sys.exit(f"slack_groups: {path}:{number}: slack '{value}' is not a number")
        if bound != "max" or kind not in SETUP_KINDS:
            continue
        group = group_of(kind, end, start)
        count, worst, worst_end = groups.get(group, (0, None, ""))
        if worst is None or slack < worst:
            worst, worst_end = slack, end
        groups[group] = (count + 1, worst, worst_end)
    if not groups:
        sys.exit(f"slack_groups: {path} lists no setup ends")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="the sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="ss_100C_1v60")
    args = parser.parse_args()
    path = args.run / "timing" / args.mode / args.corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"slack_groups: {path} is missing")
    groups = read_table(path)
    print(f"slack_groups: {path}")
    print(f"{'group':28} {'ends':>6} {'worst ns':>9}  worst end")
    for group, (count, worst, end) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{group:28} {count:6d} {worst:9.3f}  {end}")


if __name__ == "__main__":
    main()
