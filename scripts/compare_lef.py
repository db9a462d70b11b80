#!/usr/bin/env python3
"""Compare the abstract of two LEF views."""

import argparse
import re
import sys
from pathlib import Path

ANTENNA = re.compile(r"^\s*ANTENNA\w+\s")


def read(path):
    if not path.is_file():
        print(f"compare_lef: FAIL: no file {path}")
        sys.exit(1)
    lines = path.read_text().splitlines()
    if not any(line.strip().startswith("MACRO ") for line in lines):
        print(f"compare_lef: FAIL: no MACRO in {path}")
        sys.exit(1)
    geometry = [line for line in lines if not ANTENNA.match(line)]
    antenna = [line for line in lines if ANTENNA.match(line)]
    return geometry, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    arguments = parser.parse_args()

    # Split each view into its geometry and its antenna figures
    print(f"compare_lef: {arguments.reference} against {arguments.candidate}")
    reference, reference_antenna = read(arguments.reference)
    candidate, candidate_antenna = read(arguments.candidate)
    pins = sum(1 for line in candidate if line.strip().startswith("PIN "))
    print(f"compare_lef: {len(candidate)} lines of geometry and {pins} pins in the candidate")

    # Report the first lines of geometry that differ
    if reference != candidate:
        for number, (old, new) in enumerate(zip(reference, candidate), start=1):
            if old != new:
                print(f"compare_lef: FAIL: geometry differs at line {number} of the lines without antenna figures")
                print(f"compare_lef:   reference: {old.strip()}")
                print(f"compare_lef:   candidate: {new.strip()}")
                break
        else:
            print(f"compare_lef: FAIL: geometry has {len(reference)} lines in the reference, {len(candidate)} in the candidate")
        return 1

    # Antenna figures follow the routing inside the block
    changed = sum(1 for old, new in zip(reference_antenna, candidate_antenna) if old != new)
    changed += abs(len(reference_antenna) - len(candidate_antenna))
    print(f"compare_lef: geometry identical; antenna figures {len(reference_antenna)} lines in the reference, "
          f"{len(candidate_antenna)} in the candidate, {changed} differ")
    print("compare_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
