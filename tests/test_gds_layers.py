"""GDS layer comparison check"""

import os
import subprocess
import sys

import klayout.db as db
import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "gds_layers.py")

DIFF, POLY, LI1, MET1, VIA, MET2 = (65, 20), (66, 20), (67, 20), (68, 20), (68, 44), (69, 20)
MET2_PIN = (69, 16)
METALS = ["67/20", "67/44", "68/20", "68/44", "69/20", "69/44", "69/16", "69/5"]

# Model two standard cells, in nm
INVERTER = {
    DIFF: [(190, 235, 1190, 1010), (190, 1660, 1190, 2410)],
    POLY: [(530, 105, 860, 2615)],
    LI1: [(90, 255, 400, 2465), (930, 255, 1290, 2465)],
    MET1: [(0, -240, 1380, 240), (0, 2480, 1380, 2960)],
}
NAND = {
    DIFF: [(135, 235, 1705, 1010), (135, 1660, 1705, 2410)],
    POLY: [(410, 105, 740, 2615), (1030, 105, 1360, 2615)],
    LI1: [(85, 255, 345, 2465), (1400, 255, 1755, 2465)],
    MET1: [(0, -240, 1840, 240), (0, 2480, 1840, 2960)],
}
VIA12 = {MET1: [(-160, -130, 160, 130)], VIA: [(-75, -75, 75, 75)], MET2: [(-130, -160, 130, 160)]}

PLACEMENTS = [
    ("inv", db.Trans(db.Trans.R0, db.Vector(0, 0))),
    ("inv", db.Trans(db.Trans.M0, db.Vector(0, 5440))),
    ("inv", db.Trans(db.Trans.R0, db.Vector(4600, 0))),
    ("nand", db.Trans(db.Trans.R0, db.Vector(1380, 0))),
    ("nand", db.Trans(db.Trans.M0, db.Vector(1380, 5440))),
]
VIAS = [(1000, 1200), (3000, 1200), (3000, 4000)]
WIRES = {
    MET1: [(850, 1070, 3150, 1330), (2870, 1070, 3130, 4130)],
    MET2: [(2870, 1040, 3130, 4160), (2870, 3870, 8000, 4130)],
}


def add_shapes(layout, cell, shapes):
    for (layer, datatype), boxes in shapes.items():
        index = layout.layer(layer, datatype)
        for box in boxes:
            cell.shapes(index).insert(db.Box(*box))


def build(path, top="rtg", inverter=None, placements=None, wires=None, top_shapes=None, label=None):
    layout = db.Layout()
    layout.dbu = 0.001
    cells = {}
    for name, shapes in (("inv", inverter or INVERTER), ("nand", NAND), ("via12", VIA12)):
        cells[name] = layout.create_cell(name)
        add_shapes(layout, cells[name], shapes)

    rtg = layout.create_cell(top)
    for name, trans in placements or PLACEMENTS:
        rtg.insert(db.CellInstArray(cells[name].cell_index(), trans))
    for x, y in VIAS:
        rtg.insert(db.CellInstArray(cells["via12"].cell_index(), db.Trans(db.Vector(x, y))))
    add_shapes(layout, rtg, wires or WIRES)
    add_shapes(layout, rtg, top_shapes or {})

    pin = layout.layer(*MET2_PIN)
    rtg.shapes(pin).insert(db.Box(7800, 3870, 8000, 4130))
    rtg.shapes(layout.layer(69, 5)).insert(db.Text(label or "dac_sync", db.Trans(db.Vector(7900, 4000))))
    layout.write(str(path))
    return path


def run(reference, candidate, *options, top="rtg"):
    command = [sys.executable, SCRIPT, str(reference), str(candidate), "--top", top, *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def differing(result):
    for line in result.stdout.splitlines():
        if " layers differ: " in line and "outside" not in line:
            listed = line.split(" layers differ: ", 1)[1]
            return [] if listed == "none" else [item.split()[0] for item in listed.split(", ")]
    raise AssertionError("no summary line")


def failed(result):
    return result.returncode == 1 and any(line.startswith("gds_layers: FAIL:") for line in result.stdout.splitlines())


@pytest.fixture
def reference(tmp_path):
    return build(tmp_path / "reference.gds")


def test_identical_files_pass(tmp_path, reference):
    candidate = build(tmp_path / "candidate.gds")
    report = tmp_path / "report.txt"
    result = run(reference, candidate, "--report", str(report))
    assert result.returncode == 0
    assert "gds_layers: PASS" in result.stdout
    assert differing(result) == []
    assert "instance lists identical (8 instances)" in result.stdout
    assert "gds_layers: 66/20    poly         same     shapes 7" in result.stdout
    assert report.read_text().splitlines()[-1] == "gds_layers: PASS"


def test_split_wire_is_same(tmp_path, reference):
    wires = dict(WIRES)
    wires[MET1] = [(850, 1070, 2000, 1330), (2000, 1070, 3150, 1330), (2870, 1070, 3130, 4130)]
    candidate = build(tmp_path / "candidate.gds", wires=wires)
    result = run(reference, candidate)
    assert result.returncode == 0
    assert differing(result) == []


def test_changed_met1_passes_when_allowed(tmp_path, reference):
    wires = dict(WIRES)
    wires[MET1] = [(850, 1070, 3150, 1330), (2870, 1070, 3130, 4500)]
    candidate = build(tmp_path / "candidate.gds", wires=wires)
    result = run(reference, candidate, "--allow", *METALS)
    assert result.returncode == 0
    assert "gds_layers: PASS" in result.stdout
    assert differing(result) == ["68/20"]
    assert "xor 0.096 um2 in 1 polygons" in result.stdout


def test_changed_met1_fails_when_not_allowed(tmp_path, reference):
    wires = dict(WIRES)
    wires[MET1] = [(850, 1070, 3150, 1330), (2870, 1070, 3130, 4500)]
    candidate = build(tmp_path / "candidate.gds", wires=wires)
    result = run(reference, candidate, "--allow", "69/20")
    assert failed(result)
    assert "outside --allow: 68/20 met1" in result.stdout


def test_covered_met1_change_is_same(tmp_path, reference):
    # Add a wire piece that lies under the met1 rail of a placed cell
    wires = dict(WIRES)
    wires[MET1] = WIRES[MET1] + [(100, -200, 1000, 200)]
    candidate = build(tmp_path / "candidate.gds", wires=wires)
    result = run(reference, candidate)
    assert result.returncode == 0
    assert differing(result) == []


def test_changed_poly_in_cell_fails(tmp_path, reference):
    inverter = dict(INVERTER)
    inverter[POLY] = [(530, 105, 880, 2615)]
    candidate = build(tmp_path / "candidate.gds", inverter=inverter)
    result = run(reference, candidate, "--allow", *METALS)
    assert failed(result)
    assert differing(result) == ["66/20"]
    assert "outside --allow: 66/20 poly" in result.stdout
    assert "instance lists identical" in result.stdout


def test_split_poly_in_cell_is_same(tmp_path, reference):
    inverter = dict(INVERTER)
    inverter[POLY] = [(530, 105, 860, 1300), (530, 1300, 860, 2615)]
    candidate = build(tmp_path / "candidate.gds", inverter=inverter)
    result = run(reference, candidate)
    assert result.returncode == 0
    assert differing(result) == []
    assert "not identical: inv" in result.stdout


def test_moved_instance_fails(tmp_path, reference):
    placements = list(PLACEMENTS)
    placements[2] = ("inv", db.Trans(db.Trans.R0, db.Vector(5060, 0)))
    candidate = build(tmp_path / "candidate.gds", placements=placements)
    result = run(reference, candidate, "--allow", *METALS)
    assert failed(result)
    assert differing(result) == ["65/20", "66/20", "67/20", "68/20"]
    assert "1 only in the reference, 1 only in the candidate" in result.stdout


def test_added_instance_fails(tmp_path, reference):
    placements = PLACEMENTS + [("nand", db.Trans(db.Trans.R0, db.Vector(6000, 0)))]
    candidate = build(tmp_path / "candidate.gds", placements=placements)
    result = run(reference, candidate, "--allow", *METALS)
    assert failed(result)
    assert "65/20 diff, 66/20 poly" in result.stdout
    assert "0 only in the reference, 1 only in the candidate" in result.stdout


def build_arrays(path, pitch=2000, angle=30.0):
    layout = db.Layout()
    inverter = layout.create_cell("inv")
    add_shapes(layout, inverter, INVERTER)
    rtg = layout.create_cell("rtg")
    rtg.insert(db.CellInstArray(inverter.cell_index(), db.Trans(), db.Vector(pitch, 0), db.Vector(0, 5440), 4, 2))
    rtg.insert(db.CellInstArray(inverter.cell_index(), db.ICplxTrans(1.5, angle, False, db.Vector(20000, 0))))
    layout.write(str(path))
    return path


def test_array_and_rotated_placements(tmp_path):
    reference = build_arrays(tmp_path / "reference.gds")
    result = run(reference, build_arrays(tmp_path / "same.gds"))
    assert result.returncode == 0
    assert "instance lists identical (2 instances)" in result.stdout
    assert "shapes 9" in result.stdout

    result = run(reference, build_arrays(tmp_path / "pitch.gds", pitch=2100), "--allow", *METALS)
    assert failed(result)
    assert "65/20 diff, 66/20 poly" in result.stdout

    result = run(reference, build_arrays(tmp_path / "angle.gds", angle=31.0), "--allow", *METALS)
    assert failed(result)
    assert "65/20 diff, 66/20 poly" in result.stdout


def test_top_poly_shape_fails(tmp_path, reference):
    candidate = build(tmp_path / "candidate.gds", top_shapes={POLY: [(7000, 500, 7150, 2000)]})
    result = run(reference, candidate, "--allow", *METALS)
    assert failed(result)
    assert differing(result) == ["66/20"]
    assert "instance lists identical" in result.stdout


def test_changed_label_is_listed(tmp_path, reference):
    candidate = build(tmp_path / "candidate.gds", label="dac_ready")
    result = run(reference, candidate)
    assert failed(result)
    assert differing(result) == ["69/5"]
    assert "2 labels" in result.stdout


def test_missing_top_cell_fails(tmp_path, reference):
    candidate = build(tmp_path / "candidate.gds", top="other")
    result = run(reference, candidate)
    assert failed(result)
    assert "no cell rtg in candidate" in result.stdout


def test_unreadable_file_fails(tmp_path, reference):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"\xff" * 64)
    result = run(broken, reference)
    assert failed(result)
    assert "cannot read reference" in result.stdout


def test_missing_file_fails(tmp_path, reference):
    result = run(reference, tmp_path / "absent.gds")
    assert failed(result)
    assert "cannot read candidate" in result.stdout


def test_bad_allow_fails(tmp_path, reference):
    result = run(reference, reference, "--allow", "met1")
    assert failed(result)
    assert "LAYER/DATATYPE" in result.stdout
