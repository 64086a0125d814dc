# Clock-gating share script tests

import re

HEADER = """
module dianthus(clk, pclk, enable, d);
  input clk;
  input pclk;
  input enable;
  input d;
  ICGx4_ASAP7_75t_R \\u_matcher.u_lane_gate.u_icg  (
    .CLK(clk),
    .ENA(enable),
    .GCLK(\\u_matcher.gclk ),
    .SE(1'h0)
  );
  BUFx2_ASAP7_75t_R gate_buffer (.A(\\u_matcher.gclk ), .Y(buffered));
  INVx1_ASAP7_75t_R clock_inverter (.A(buffered), .Y(inverted));
  assign renamed = inverted;
"""


def flop(name, clock):
    output = "q_" + re.sub(r"\W", "_", name)
    return f"  DFFHQNx1_ASAP7_75t_L \\{name}$_DFF_P_  (.CLK({clock}), .D(d), .QN({output}));\n"


def netlist(gated, ungated, clock="renamed"):
    body = "".join(flop(f"u_matcher.sum[{i}]", clock) for i in range(gated))
    body += "".join(flop(f"u_acc.count[{i}]", "clk") for i in range(ungated))
    return HEADER + body + "endmodule\n"


def test_ninety_percent_passes(tmp_path, run_script):
    path = tmp_path / "good.v"
    path.write_text(netlist(9, 1))
    result = run_script("gating_share.py", path)
    assert result.returncode == 0
    assert "share 90.00% (9 of 10)" in result.stdout
    assert "u_matcher                  9       9  100.0%" in result.stdout
    assert "u_acc                      1       0    0.0%" in result.stdout


def test_eighty_percent_fails(tmp_path, run_script):
    path = tmp_path / "bad.v"
    path.write_text(netlist(8, 2))
    result = run_script("gating_share.py", path)
    assert result.returncode != 0
    assert "gating_share: FAIL, share 80.00% is below 90%" in result.stdout


def test_undriven_clock_fails(tmp_path, run_script):
    path = tmp_path / "undriven.v"
    path.write_text(netlist(9, 1, clock="floating"))
    result = run_script("gating_share.py", path)
    assert result.returncode != 0
    assert "gating_share: FAIL, no driver found for floating" in result.stdout


def test_unparsed_line_fails(tmp_path, run_script):
    path = tmp_path / "broken.v"
    path.write_text(netlist(9, 1).replace("  assign renamed = inverted;", "  assign renamed = ~inverted;"))
    result = run_script("gating_share.py", path)
    assert result.returncode != 0
    assert "gating_share: FAIL, " in result.stdout
    assert "cannot parse '~inverted;'" in result.stdout


def test_missing_file_fails(tmp_path, run_script):
    result = run_script("gating_share.py", tmp_path / "absent.v")
    assert result.returncode != 0
    assert "gating_share: FAIL, cannot read" in result.stdout
