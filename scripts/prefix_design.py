#!/usr/bin/env python3
"""Design description of a patched source copy"""

import argparse
import json
import sys
from pathlib import Path

# Entries that name files or folders of the sources
PATH_KEYS = ("files", "inc", "data")


def prefixed(value, prefix):
    return f"{prefix}/{value}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="design description of the sources")
    parser.add_argument("prefix", help="folder of the copy, relative to the project's root")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    prefix = arguments.prefix.rstrip("/")
    missing = []

    # Point the RTL, the bench, the specification and the model at the copy
    design["files"] = [prefixed(name, prefix) for name in design["files"]]
    for key in PATH_KEYS:
        if key in design["bench"]:
            design["bench"][key] = [prefixed(name, prefix) for name in design["bench"][key]]
    # Search the copy's root first, because the bench includes its parts by their path there
    design["bench"]["inc"] = [prefix] + design["bench"].get("inc", [])
    for key in ("spec", "model"):
        design[key] = prefixed(design[key], prefix)

    # Every path must exist in the copy
    names = design["files"] + design["bench"].get("files", []) + [design["spec"], design["model"]]
    for name in names:
        if not Path(name).exists():
            missing.append(name)
    if missing:
        print(f"prefix_design: missing in the copy: {' '.join(missing)}", file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
