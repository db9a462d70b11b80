#!/usr/bin/env python3
"""Slack gate on the flow's last routed stage."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["5_4_eco", "5_3_detail_route"]
FIELDS = re.compile(r"wns\s+(-?[\d.]+) ns\s+tns\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns")
FIGURE = re.compile(r"\bmiss(?:es)? (?:by|of) (\d+(?:\.\d+)?) ns")
SCENE = re.compile(r"(func|shift)_(\w+)$")
# The stage line gives setup at ss and hold at ff, to three decimals
STAGE_CORNERS = {"setup": "ss_100C_1v60", "hold": "ff_n40C_1v95"}
EXPECTED = {(f"{mode}_{corner}", check) for mode in ("func", "shift")
            for corner in ("ss_100C_1v60", "ff_n40C_1v95") for check in ("setup", "hold")}


def fail(message):
    print(f"slack_gate: FAIL: {message}")
    sys.exit(1)


def read_stage(path):
    lines = path.read_text().splitlines()
    for stage in STAGES:
        rows = [line for line in lines if line.split() and line.split()[0] == stage]
        if rows:
            match = FIELDS.search(rows[-1])
            if not match:
                fail(f"cannot read the slack of {stage}: {rows[-1]}")
            setup, total, hold = (float(value) for value in match.groups())
            return stage, setup, total, hold
    fail(f"no routed stage in {path}")


def read_misses(path):
    stages = set()
    counts = {}
    misses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "stage" and len(fields) == 4:
                stages.add(fields[1])
            elif fields[0] == "ends" and len(fields) == 6 and fields[4] == "worst":
                counts[(fields[1], fields[2])] = (int(fields[3]), float(fields[5]))
            elif fields[0] == "miss" and len(fields) == 5:
                misses.append((fields[1], fields[2], float(fields[3]), fields[4]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    return stages, counts, misses


def read_rows(paths, name):
    """Listed slack misses as (check kind, mode, corner) -> figure in ns."""
    rows = {}
    for path in paths:
        if not path.exists():
            fail(f"{path} is missing")
        for line in path.read_text().splitlines():
            key, _, reason = line.partition(" ")
            prefix = f"{name}:slack:"
            if not key.startswith(prefix):
                continue
            item = key[len(prefix):].split("/")
            figure = FIGURE.search(reason)
            if len(item) != 3 or figure is None:
                fail(f"cannot read the item and the figure of {key}: a row must name check/mode/corner and "
                     f"say 'miss by N ns' or 'miss of N ns'")
            rows[tuple(item)] = float(figure.group(1))
    return rows


def kind_of(check, end):
    if check == "hold":
        return "hold"
    return "output_setup" if "/" not in end else "setup"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages_file", type=Path)
    parser.add_argument("misses_file", type=Path, help="ends under zero slack, from scripts/routed_misses.tcl")
    parser.add_argument("--pending", type=Path, nargs="+", default=[Path("tb/pending")])
    parser.add_argument("--name", default="rtg_110", help="configuration whose constraints the flow times")
    parser.add_argument("--listed-ends", nargs="+", default=[],
                        help="ports or buses that the listed rows name, such as dac_data")
    parser.add_argument("--extraction-gap", type=float, default=0.0,
                        help="ns by which the flow's extraction times a listed miss deeper than sign-off's figure")
    arguments = parser.parse_args()

    # Read the last routed stage's figures and the ends that miss in it
    for path in (arguments.stages_file, arguments.misses_file):
        if not path.is_file():
            fail(f"{path} is missing")
    stage, setup, total, hold = read_stage(arguments.stages_file)
    print(f"slack_gate: {stage}: setup {setup:.3f} ns, total {total:.3f} ns, hold {hold:.3f} ns")
    stages, counts, misses = read_misses(arguments.misses_file)
    if stages != {stage}:
        fail(f"{arguments.misses_file} times {', '.join(sorted(stages)) or 'no stage'}, not {stage}")
    missing = sorted(EXPECTED - set(counts))
    if missing:
        fail(f"{arguments.misses_file} has no count for {', '.join(' '.join(scene) for scene in missing)}")
    for (scene, check), (count, worst) in sorted(counts.items()):
        listed = sum(1 for miss in misses if miss[:2] == (scene, check))
        if listed != count:
            fail(f"{scene} {check}: {count} ends counted but {listed} listed")
        print(f"slack_gate: {scene} {check}: {count} ends under 0 ns, worst {worst:.3f} ns")

    # Hold the stage line to the report, so that both time one layout
    for check, figure in (("setup", setup), ("hold", hold)):
        worst = min(worst for (scene, kind), (_, worst) in counts.items()
                    if kind == check and scene.endswith(STAGE_CORNERS[check]))
        if (figure < 0 or worst < 0) and abs(figure - worst) > 0.0015:
            fail(f"{check}: the stage line gives {figure:.3f} ns but the ends give {worst:.4f} ns")

    # Accept a miss only where a row lists its check, mode and corner, at a listed end, within the figure
    rows = read_rows(arguments.pending, arguments.name)
    gap = arguments.extraction_gap
    for (kind, mode, corner), figure in sorted(rows.items()):
        print(f"slack_gate: listed: {kind} in {mode} at {corner}, -{figure:.3f} ns by sign-off, down to "
              f"-{figure + gap:.3f} ns here, at {', '.join(arguments.listed_ends) or 'no end'}")
    unlisted = []
    for scene, check, slack, end in misses:
        match = SCENE.match(scene)
        if not match:
            fail(f"cannot read the mode and corner of scene {scene}")
        figure = rows.get((kind_of(check, end), *match.groups()))
        bus = re.sub(r"\[\d+\]$", "", end)
        if figure is None or bus not in arguments.listed_ends or slack < -(figure + gap) - 0.0005:
            unlisted.append((slack, scene, check, end))
    if unlisted:
        unlisted.sort()
        for slack, scene, check, end in unlisted[:10]:
            print(f"slack_gate: unlisted: {scene} {check} {slack:.4f} ns at {end}")
        fail(f"{len(unlisted)} ends miss where {', '.join(map(str, arguments.pending))} lists no such miss, worst "
             f"{unlisted[0][0]:.4f} ns")
    if misses:
        print(f"slack_gate: OPEN: {len(misses)} misses, each at an end, check, mode and corner that a row lists, "
              f"and within its figure")
    else:
        print("slack_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
