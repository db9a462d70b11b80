#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import fcntl
import hashlib
import re
import subprocess
import sys
from pathlib import Path

NAME = "manifest.txt"
CORNER = r"(?P<corner>[a-z]+_n?\d+C_\dv\d+)"


def fail(message):
    print(f"manifest: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """HEAD of the work tree, marked +changes when a tracked or new file differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return head + ("+changes" if status.strip() else "")


def steps(design, spef_rules, finish):
    """Pattern of each hand-off file and the step that writes it."""
    def spef_step(match):
        name = match.group(0)
        if name not in spef_rules:
            fail(f"no extraction rules recorded for {name}")
        return f"{finish}, extracted with {spef_rules[name]}"

    return [
        (rf"{design}\.gds", lambda match: "flow/gds.py, cells and SRAMs merged into the layout's DEF"),
        (rf"{design}\.lef", lambda match: "flow/views.tcl, tt_025C_1v80 session"),
        (rf"{design}_{CORNER}\.lib", lambda match: f"flow/views.tcl, {match.group('corner')} session alone"),
        (rf"{design}\.v", lambda match: f"{finish}, without fill, decap and tap cells"),
        (rf"{design}_power\.v", lambda match: f"{finish}, every cell with supply pins"),
        (rf"{design}_{CORNER}\.spef", spef_step),
        (rf"{design}_(?P<mode>[a-z]+)_{CORNER}\.sdc",
         lambda match: f"scripts/write_handoff_sdc.tcl, {match.group('mode')} at {match.group('corner')}"),
        (rf"{design}_(?P<mode>[a-z]+)_(?P<grade>\d+)_{CORNER}\.sdc",
         lambda match: f"scripts/write_handoff_sdc.tcl, {match.group('mode')} at {match.group('grade')} MHz at"
                       f" {match.group('corner')}"),
        (r"hold_table\.txt", lambda match: "scripts/hold_table.tcl, one session a corner"),
        (r"hold_buffer_share\.txt", lambda match: "scripts/hold_buffer_share.py, on the routed netlist"),
    ]


def previous_rows(path):
    """File, commit and digest of each row of an earlier manifest."""
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split("  ")
        fields = [field.strip() for field in fields if field.strip()]
        if len(fields) == 5 and re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            rows[fields[0]] = (fields[3], fields[4])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff_dir", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True, help="layout stage that the files come from")
    parser.add_argument("--build-dir", type=Path, required=True)
    parser.add_argument("--finish-script", default="flow/finish.tcl", help="script that wrote the netlists and SPEF")
    arguments = parser.parse_args()

    layout = arguments.build_dir / f"{arguments.stage}.odb"
    layout_def = arguments.build_dir / f"{arguments.stage}.def"
    rules_record = arguments.build_dir / "reports" / "spef_rules.txt"
    for path in (arguments.handoff_dir, layout, layout_def, rules_record):
        if not path.exists():
            fail(f"cannot read {path}")
    spef_rules = {}
    for number, line in enumerate(rules_record.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{rules_record} line {number} is not understood: {line}")
        spef_rules[fields[0]] = fields[1]

    # Hold the manifest while it is rewritten, since report rules refresh it too
    manifest = arguments.handoff_dir / NAME
    temporary = manifest.with_suffix(".new")
    with (arguments.build_dir / "manifest.lock").open("w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        earlier = previous_rows(manifest)
        current = commit()
        patterns = steps(arguments.design, spef_rules, arguments.finish_script)
        # The stage writes its DEF first, so a file older than that comes from an earlier layout
        start = layout_def.stat().st_mtime
        rows = []
        unknown = []
        stale = []
        for path in sorted(arguments.handoff_dir.iterdir()):
            if path in (manifest, temporary):
                continue
            step = None
            for pattern, describe in patterns:
                match = re.fullmatch(pattern, path.name)
                if match:
                    step = describe(match)
                    break
            if step is None or not path.is_file():
                unknown.append(path.name)
                continue
            if path.stat().st_mtime < start:
                stale.append(path.name)
                continue
            sha = digest(path)
            built = earlier[path.name][0] if path.name in earlier and earlier[path.name][1] == sha else current
            rows.append((path.name, step, arguments.stage, built, sha))
            print(f"manifest: {path.name} {sha[:16]}")
        if unknown:
            fail(f"no step is known to write {' '.join(unknown)} in {arguments.handoff_dir}")
        if stale:
            fail(f"{' '.join(stale)} in {arguments.handoff_dir} predate {layout_def.name}")
        if not rows:
            fail(f"{arguments.handoff_dir} is empty")

        widths = [max(len(row[column]) for row in rows + [("file", "step", "stage", "commit", "")]) for column in range(4)]
        lines = [
            f"{arguments.design} hand-off, from layout stage {arguments.stage} ({layout.name}, sha256 {digest(layout)})",
            "",
            "Each file is listed with the script that wrote it, the layout stage that it comes from, the",
            "commit of the tree that built it (+changes: with edits not yet committed) and its SHA-256.",
            "A file that a later build left unchanged keeps the commit of the build that wrote it.",
            "",
            "  ".join(["file".ljust(widths[0]), "step".ljust(widths[1]), "stage".ljust(widths[2]),
                       "commit".ljust(widths[3]), "sha256"]),
        ]
        for row in rows:
            lines.append("  ".join([row[column].ljust(widths[column]) for column in range(4)] + [row[4]]))
        temporary.write_text("\n".join(lines) + "\n")
        temporary.replace(manifest)
    print(f"manifest: wrote {manifest}, {len(rows)} files at {current}")


if __name__ == "__main__":
    main()
