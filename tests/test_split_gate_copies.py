"""Clock-gate copies made in an earlier netlist"""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "split_gate_copies.py")
HD = "sky130_fd_sc_hd__"

EARLIER = f"""module top (clk, en, se, d, q);
  input clk, en, se;
  input [3:0] d;
  output [3:0] q;
  wire gc;
  wire gc_other;
  {HD}sdlclkp_1 \\u_a.u_cell  (.CLK(clk), .GATE(en), .SCE(se), .GCLK(gc));
  {HD}sdlclkp_1 \\u_b.u_cell  (.CLK(clk), .GATE(en), .SCE(se), .GCLK(gc_other));
  {HD}dfxtp_1 r0 (.CLK(gc), .D(d[0]), .Q(q[0]));
  {HD}dfxtp_1 r1 (.CLK(gc), .D(d[1]), .Q(q[1]));
  {HD}dfxtp_1 r2 (.CLK(gc), .D(d[2]), .Q(q[2]));
  {HD}dfxtp_1 r3 (.CLK(gc_other), .D(d[3]), .Q(q[3]));
endmodule
"""


def later(copy_loads):
    copy_net = "\\u_a.u_cell_tap1_gclk "
    loads = "".join(f"  {HD}dfxtp_1 r{i} (.CLK({copy_net if i in copy_loads else 'gc'}), "
                    f".D(d[{i}]), .Q(q[{i}]));\n" for i in range(4))
    return f"""module top (clk, en, se, d, q);
  input clk, en, se;
  input [3:0] d;
  output [3:0] q;
  wire gc, c1, c2, n1;
  {HD}clkinv_4 i0 (.A(clk), .Y(n1));
  {HD}clkinv_4 i1 (.A(n1), .Y(c1));
  {HD}clkinv_4 i2 (.A(n1), .Y(c2));
  {HD}sdlclkp_4 \\u_a.u_cell  (.CLK(c1), .GATE(en), .SCE(se), .GCLK(gc));
  {HD}sdlclkp_4 \\u_a.u_cell_tap1  (.CLK(c2), .GATE(en), .SCE(se), .GCLK(\\u_a.u_cell_tap1_gclk ));
{loads}endmodule
"""


def run(tmp_path, later_text):
    (tmp_path / "earlier.v").write_text(EARLIER)
    (tmp_path / "later.v").write_text(later_text)
    output = tmp_path / "split.v"
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "earlier.v"), str(tmp_path / "later.v"),
                             str(output)], capture_output=True, text=True)
    return result, output


def test_copy_made_on_the_gate_nets(tmp_path):
    result, output = run(tmp_path, later({1, 2}))
    assert result.returncode == 0, result.stdout + result.stderr
    text = output.read_text()
    assert f"{HD}sdlclkp_1 \\u_a.u_cell_tap1  (.CLK(clk), .GATE(en), .SCE(se), " \
        ".GCLK(\\u_a.u_cell_tap1_split_gclk ));" in text
    assert "r1 (.CLK(\\u_a.u_cell_tap1_split_gclk ), .D(d[1])" in text
    assert "r2 (.CLK(\\u_a.u_cell_tap1_split_gclk ), .D(d[2])" in text
    assert "r0 (.CLK(gc), .D(d[0])" in text
    assert "moved 2 load pins" in result.stdout


def test_load_from_another_gate_fails(tmp_path):
    # r3 sits behind u_b's gate in the earlier netlist, so no copy of u_a's may drive it
    result, _ = run(tmp_path, later({1, 3}))
    assert result.returncode != 0
    assert "not on \\u_a.u_cell's output" in result.stdout + result.stderr


def test_no_copy_leaves_the_netlist_unchanged(tmp_path):
    result, output = run(tmp_path, later(set()).replace("\\u_a.u_cell_tap1 ", "\\u_a.u_spare "))
    assert result.returncode == 0, result.stdout + result.stderr
    assert output.read_text() == EARLIER
