"""Spare-cell reach check"""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spare_reach.py")
HD = "sky130_fd_sc_hd__"

WIDTHS = {"sdfxtp_1": 9.66, "dfrtp_1": 9.2, "dfxtp_1": 7.36, "edfxtp_1": 11.04, "nand2_1": 1.38,
          "conb_1": 1.38, "sdlclkp_1": 6.9, "fill_1": 0.46}


def lef_text():
    macros = "".join(f"MACRO {HD}{master}\n  CLASS CORE ;\n  ORIGIN 0.000 0.000 ;\n  SIZE {width:.3f} BY 2.720 ;\n"
                     f"  SITE unithd ;\nEND {HD}{master}\n" for master, width in WIDTHS.items())
    return f"VERSION 5.7 ;\nSITE unithd\n  CLASS CORE ;\n  SIZE 0.460 BY 2.720 ;\nEND unithd\n{macros}END LIBRARY\n"


def component(name, master, x, y, orientation="N"):
    return f"    - {name} {HD}{master} + PLACED ( {x} {y} ) {orientation} ;\n"


# Two clusters, centred at (106.21, 102.00) and (605.52, 102.00) um
SPARES = [
    component("spare_0_flop", "sdfxtp_1", 100000, 100640),
    component("spare_0_nand2_0", "nand2_1", 109660, 100640),
    component("spare_0_tie", "conb_1", 111040, 100640),
    component("spare_1_flop", "sdfxtp_1", 600000, 100640, "FS"),
    component("spare_1_nand2_0", "nand2_1", 609660, 100640, "FS"),
]

# Four registers within 120 um of a cluster, one written over two lines
REGISTERS = [
    component("u_a.count\\[0\\]$_DFF_P_", "sdfxtp_1", 150000, 150960),
    component("u_b.state$_DFF_PP0_", "dfrtp_1", 560000, 200000, "FS"),
    component("u_c.hold_reg", "edfxtp_1", 480000, 100640),
    f"    - u_d.last_reg {HD}dfxtp_1\n      + SOURCE NETLIST\n      + PLACED ( 150000 200000 ) N ;\n",
]

# A clock gate far from every cluster, and ordinary cells
OTHERS = [
    component("u_a.u_gate.u_cell", "sdlclkp_1", 1900000, 1900000),
    component("_0101_", "nand2_1", 120000, 130560, "FS"),
    f"    - FILLER_0_1 {HD}fill_1 + SOURCE DIST + PLACED ( 12420 21760 ) FS ;\n",
]


def def_text(components, declared=None):
    count = len(components) if declared is None else declared
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rtg ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2000000 2000000 ) ;\n"
            f"COMPONENTS {count} ;\n{''.join(components)}END COMPONENTS\n"
            "PINS 0 ;\nEND PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def run(tmp_path, text, *options):
    lef = tmp_path / "cells.lef"
    lef.write_text(lef_text())
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    report = tmp_path / "spare_reach.txt"
    result = subprocess.run([sys.executable, SCRIPT, str(layout), "--lef", str(lef), "--report", str(report),
                             *options], capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(f"test_spare_reach: {tmp_path.name}: exit {result.returncode}")
    print(output)
    return result.returncode, output, report


def test_registers_near_clusters_pass(tmp_path):
    status, output, report = run(tmp_path, def_text(SPARES + REGISTERS + OTHERS))
    assert status == 0, output
    assert "spare_reach: clusters: 2" in output
    assert "spare_reach: spare cells: 5," in output
    assert f"spare_reach: spare master {HD}sdfxtp_1: 2 cells, 52.55 um2" in output
    assert "spare_reach: registers checked: 4" in output
    assert "spare_reach: registers beyond 150 um: 0" in output
    assert "spare_reach: PASS:" in output
    rows = report.read_text().splitlines()
    assert len(rows) == 4
    assert rows[2].split() == ["0", "106.21", "102.00", "3", "33.78", "2", "110.12"]
    assert rows[3].split() == ["1", "605.52", "102.00", "2", "30.03", "2", "120.00"]


def test_no_spares_fail(tmp_path):
    status, output, report = run(tmp_path, def_text(REGISTERS + OTHERS))
    assert status == 1, output
    assert "spare_reach: clusters: 0" in output
    assert "spare_reach: FAIL: no spare cells" in output
    assert not report.exists()


def test_register_200um_from_only_cluster_fails(tmp_path):
    # Centre the register 200 um to the right of cluster 0
    register = component("u_e.far_reg", "sdfxtp_1", 301380, 100640)
    status, output, report = run(tmp_path, def_text(SPARES[:3] + [register] + OTHERS))
    assert status == 1, output
    assert f"spare_reach: worst register: u_e.far_reg ({HD}sdfxtp_1) 200.00 um from cluster 0" in output
    assert "spare_reach: registers beyond 150 um: 1" in output
    assert "spare_reach: FAIL: 1 of 1 registers lie beyond 150 um" in output
    assert report.read_text().splitlines()[2].split()[-2:] == ["1", "200.00"]
    # Each master's own reach is reported for information, from the cell's centre
    assert (f"spare_reach: reach of {HD}sdfxtp_1 alone (information): worst u_e.far_reg 201.38 um, "
            "1 registers beyond 150 um") in output
    assert f"spare_reach: reach of {HD}conb_1 alone (information): worst u_e.far_reg 194.48 um" in output
    assert "spare_reach: cluster extent: 0 of 1 clusters span more than 40 um" in output


def test_register_at_the_limit_passes(tmp_path):
    register = component("u_e.far_reg", "sdfxtp_1", 301380, 100640)
    status, output, _ = run(tmp_path, def_text(SPARES[:3] + [register]), "--limit", "200")
    assert status == 0, output


def test_truncated_components_fail(tmp_path):
    text = def_text(SPARES + REGISTERS + OTHERS)
    cut = text.index("u_b.state") + 20
    status, output, report = run(tmp_path, text[:cut])
    assert status == 1, output
    assert "spare_reach: FAIL:" in output
    assert "without its closing semicolon" in output
    assert not report.exists()


def test_missing_end_components_fails(tmp_path):
    text = def_text(SPARES + REGISTERS + OTHERS)
    status, output, _ = run(tmp_path, text[:text.index("END COMPONENTS")])
    assert status == 1, output
    assert "has no END COMPONENTS" in output


def test_component_count_mismatch_fails(tmp_path):
    status, output, _ = run(tmp_path, def_text(SPARES + REGISTERS + OTHERS, declared=20))
    assert status == 1, output
    assert "COMPONENTS declares 20 components, the section holds 12" in output


@pytest.mark.parametrize("name", ["spare_x_flop", "spare_3", "spare_07_tie", "spare_4_", "spareflop_1"])
def test_bad_spare_name_fails(tmp_path, name):
    status, output, _ = run(tmp_path, def_text(SPARES + [component(name, "conb_1", 200000, 100640)] + REGISTERS))
    assert status == 1, output
    assert f"cannot parse spare name {name}" in output


def test_no_registers_fail(tmp_path):
    status, output, _ = run(tmp_path, def_text(SPARES + OTHERS))
    assert status == 1, output
    assert "spare_reach: FAIL: no registers" in output


def test_no_components_section_fails(tmp_path):
    text = def_text(SPARES + REGISTERS)
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS\n") + len("END COMPONENTS\n")
    status, output, _ = run(tmp_path, text[:start] + text[end:])
    assert status == 1, output
    assert "has no COMPONENTS section" in output


@pytest.mark.parametrize("line", [
    f"    - u_f.bad_reg {HD}dfxtp_1 + PLACED ( 150000 ) N ;\n",
    f"    - u_f.bad_reg {HD}dfxtp_1 + PLACED ( 150000 1.5e5 ) N ;\n",
    f"    u_f.bad_reg {HD}dfxtp_1 + PLACED ( 150000 150000 ) N ;\n",
    f"    - u_f.bad_reg {HD}dfxtp_1 + PLACED ( 150000 150000 ) Q ;\n",
])
def test_unreadable_component_fails(tmp_path, line):
    status, output, _ = run(tmp_path, def_text(SPARES + REGISTERS + [line]))
    assert status == 1, output
    assert "unreadable component" in output


def test_unplaced_register_fails(tmp_path):
    line = f"    - u_f.loose_reg {HD}dfxtp_1 + UNPLACED ;\n"
    status, output, _ = run(tmp_path, def_text(SPARES + REGISTERS + [line]))
    assert status == 1, output
    assert "register u_f.loose_reg is not placed" in output


def test_register_master_missing_from_lef_fails(tmp_path):
    line = component("u_f.odd_reg", "dfbbp_1", 150000, 150000)
    status, output, _ = run(tmp_path, def_text(SPARES + REGISTERS + [line]))
    assert status == 1, output
    assert f"no LEF size for {HD}dfbbp_1" in output


def test_missing_def_fails(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text(lef_text())
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.def"), "--lef", str(lef)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_reach: FAIL: cannot read DEF" in result.stdout


def test_missing_lef_fails(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(def_text(SPARES + REGISTERS))
    result = subprocess.run([sys.executable, SCRIPT, str(layout), "--lef", str(tmp_path / "absent.lef")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "spare_reach: FAIL: cannot read LEF" in result.stdout


# The room survey of a start layout: rows of 2,000 sites at a 2.72 um pitch, 80 lines
BLOCK_LEF = ("MACRO test_block\n  CLASS BLOCK ;\n  ORIGIN 0.000 0.000 ;\n  SIZE 600.000 BY 300.000 ;\n"
             "END test_block\nEND LIBRARY\n")
FAR_REGISTER = component("u_e.far_reg", "sdfxtp_1", 301380, 100640)


def start_text(components, rows=None):
    if rows is None:
        rows = [f"ROW ROW_{index} unithd 0 {index * 2720} {'FS' if index % 2 else 'N'} DO 2000 BY 1 STEP 460 0 ;\n"
                for index in range(80)]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rtg ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2000000 2000000 ) ;\n" + "".join(rows) +
            f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\nEND DESIGN\n")


def run_start(tmp_path, start, *options):
    lef = tmp_path / "cells.lef"
    lef.write_text(lef_text().replace("END LIBRARY\n", BLOCK_LEF))
    layout = tmp_path / "layout.def"
    layout.write_text(def_text(SPARES[:3] + [FAR_REGISTER] + OTHERS))
    start_path = tmp_path / "start.def"
    start_path.write_text(start)
    report = tmp_path / "spare_reach.txt"
    result = subprocess.run([sys.executable, SCRIPT, str(layout), "--lef", str(lef), "--report", str(report),
                             "--start", str(start_path), *options], capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(output)
    return result.returncode, output, report


def test_room_survey_finds_unused_room(tmp_path):
    # The start layout holds the register and fill round it; fill counts as free, so the next row has room
    fill = [component(f"FILLER_{row}_{index}", "fill_1", 280140 + index * 460, row * 2720)
            for row in (36, 38) for index in range(110)]
    fill += [component(f"FILLER_37_{index}", "fill_1", 311420 + index * 460, 100640) for index in range(40)]
    status, output, report = run_start(tmp_path, start_text([FAR_REGISTER] + fill), "--halo", "10")
    assert status == 1, output
    assert (f"spare_reach: room survey: nearest free place for {HD}sdfxtp_1 (9.66 um) in the start layout, "
            "for each of the 1 registers beyond 150 um") in output
    assert "spare_reach: room survey: 1 of 1 registers beyond the limit had room" in output
    assert "room for the widest spare at 2.72 um in the start layout" in output
    assert "spare_reach: FAIL: 1 of 1 registers lie beyond 150 um" in output
    assert report.read_text().splitlines()[-1].split() == ["u_e.far_reg", "200.00", "0", "2.72"]


def test_room_survey_counts_macro_and_halo_as_taken(tmp_path):
    block = "    - u_store test_block + FIXED ( 0 0 ) N ;\n"
    status, output, report = run_start(tmp_path, start_text([block]), "--halo", "10")
    assert status == 1, output
    assert "spare_reach: room survey: 0 of 1 registers beyond the limit had room" in output
    # Room starts at the first site right of the halo, 610.42 um; the place's centre is 4.83 um further
    assert "room for the widest spare at 309.04 um in the start layout" in output
    status, output, _ = run_start(tmp_path, start_text([block]), "--halo", "0")
    assert "room for the widest spare at 298.92 um in the start layout" in output


def test_room_survey_needs_a_halo(tmp_path):
    status, output, _ = run_start(tmp_path, start_text([]))
    assert status == 2, output
    assert "--start needs --halo" in output


def test_room_survey_without_rows_fails(tmp_path):
    status, output, _ = run_start(tmp_path, start_text([], rows=[]), "--halo", "10")
    assert status == 1, output
    assert "start.def has no ROW statements" in output


def test_room_survey_unreadable_row_fails(tmp_path):
    rows = ["ROW ROW_0 unithd 0 0 N DO 2000 BY 1 STEP 460 0 ;\n", "ROW ROW_1 unithd 0 2720 FS DO 2000 BY 1 ;\n"]
    status, output, _ = run_start(tmp_path, start_text([], rows=rows), "--halo", "10")
    assert status == 1, output
    assert "unreadable ROW statement: ROW ROW_1" in output


def test_room_survey_uneven_rows_fail(tmp_path):
    rows = [f"ROW ROW_{index} unithd 0 {y} N DO 2000 BY 1 STEP 460 0 ;\n" for index, y in enumerate((0, 2720, 6000))]
    status, output, _ = run_start(tmp_path, start_text([], rows=rows), "--halo", "10")
    assert status == 1, output
    assert "row lines at 2 pitches" in output


def test_room_survey_unknown_master_fails(tmp_path):
    status, output, _ = run_start(tmp_path, start_text([component("u_x", "unknown_1", 0, 0)]), "--halo", "10")
    assert status == 1, output
    assert f"no LEF size for {HD}unknown_1 of component u_x" in output


# Spare cells in use after a metal-only ECO
def with_nets(text, nets):
    body = "".join(nets)
    return text.replace("NETS 0 ;\nEND NETS\n", f"NETS {len(nets)} ;\n{body}END NETS\n")


TIED = "    - spare_0_low ( spare_0_tie LO ) ( spare_0_flop D ) ( spare_0_nand2_0 A ) + USE SIGNAL ;\n"


def test_spares_on_their_tie_net_stay_free(tmp_path):
    status, output, _ = run(tmp_path, with_nets(def_text(SPARES + REGISTERS + OTHERS), [TIED]))
    assert status == 0, output
    assert "spare cells in use: 0" in output
    assert "clusters dropped, their flip-flop in use: 0" in output


def test_used_flop_drops_its_cluster(tmp_path):
    # u_a.count[0] at (154.8, 152.3) um is 50.3 um from cluster 0 and 451 um from cluster 1
    nets = [TIED, "    - eco_next ( spare_0_flop D ) ( _0101_ Y )\n      + ROUTED met1 ( 1 2 ) ( 3 2 ) ;\n"]
    status, output, _ = run(tmp_path, with_nets(def_text(SPARES + REGISTERS + OTHERS), nets))
    assert status == 1, output
    assert "spare cells in use: 1 (spare_0_flop)" in output
    assert "clusters dropped, their flip-flop in use: 1 (0)" in output
    assert "FAIL" in output


def test_used_gate_leaves_its_cluster(tmp_path):
    nets = [TIED, "    - eco_select ( _0101_ Y )\n      ( spare_0_nand2_0 B ) + USE SIGNAL ;\n"]
    status, output, _ = run(tmp_path, with_nets(def_text(SPARES + REGISTERS + OTHERS), nets))
    assert status == 0, output
    assert "spare cells in use: 1 (spare_0_nand2_0)" in output
    assert "clusters dropped, their flip-flop in use: 0" in output


def test_missing_nets_section_fails(tmp_path):
    text = def_text(SPARES + REGISTERS + OTHERS).replace("NETS 0 ;\nEND NETS\n", "")
    status, output, _ = run(tmp_path, text)
    assert status == 1, output
    assert "no NETS section" in output


def test_net_count_mismatch_fails(tmp_path):
    text = def_text(SPARES + REGISTERS + OTHERS).replace("NETS 0 ;\nEND NETS\n", f"NETS 3 ;\n{TIED}END NETS\n")
    status, output, _ = run(tmp_path, text)
    assert status == 1, output
    assert "NETS declares 3 nets, the section holds 1" in output
