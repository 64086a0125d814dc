# Scan shift simulation tests

# The flip-flop behind the gate and four clock cells takes its edge several delta cycles after its neighbour, as
# behind a clock tree.
NETLIST = """
module dianthus (clk, pclk, scan_en, test_mode, data, \\scan_in[0] , \\scan_in[1] , \\scan_out[0] , \\scan_out[1] );
  input clk;
  input pclk;
  input scan_en;
  input test_mode;
  input data;
  input \\scan_in[0] ;
  input \\scan_in[1] ;
  output \\scan_out[0] ;
  output \\scan_out[1] ;
  ICGx4_ASAP7_75t_R \\u_regs.u_gate.u_icg  (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R clock_buffer0 (.A(gated), .Y(clock0));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(clock0), .Y(clock1));
  INVx1_ASAP7_75t_R clock_inverter0 (.A(clock1), .Y(clock2));
  INVx1_ASAP7_75t_R clock_inverter1 (.A(clock2), .Y(gated_buffered));
  SDFHx1_ASAP7_75t_L \\u_regs.count[0]$_DFF_P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(\\scan_in[0] ), .QN(q0));
  BUFx2_ASAP7_75t_R link_buffer (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_L \\u_regs.count[1]$_DFF_P_  (.CLK(gated_buffered), .D(q0), .SE(scan_en), .SI(LINK), .QN(q1));
  SDFHx2_ASAP7_75t_SL \\u_regs.count[2]$_DFF_P_  (.CLK(gated), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(q2), .Y(\\scan_out[0] ));
  SDFHx2_ASAP7_75t_R \\u_bridge.req$_DFF_P_  (.CLK(pclk), .D(data), .SE(scan_en), .SI(FIRST), .QN(p0));
  SDFHx1_ASAP7_75t_R \\u_bridge.ack$_DFF_P_  (.CLK(pclk), .D(p0), .SE(scan_en), .SI(p0), .QN(\\scan_out[1] ));
endmodule
"""

CHAINS = """# chain: clock, length and inversion from scan_in to scan_out
chain 0 clock clk length 3 inversion 1
  1 1 u_regs.count[0]$_DFF_P_
  2 0 u_regs.count[1]$_DFF_P_
  3 1 u_regs.count[2]$_DFF_P_
chain 1 clock pclk length 2 inversion 0
  1 1 u_bridge.req$_DFF_P_
  2 0 u_bridge.ack$_DFF_P_
"""


def write_case(tmp_path, netlist=NETLIST, chains=CHAINS, link="q0_buffered", first="\\scan_in[1] "):
    netlist_path = tmp_path / "netlist.v"
    chains_path = tmp_path / "scan_chains.txt"
    netlist_path.write_text(netlist.replace("LINK", link).replace("FIRST", first))
    chains_path.write_text(chains)
    return netlist_path, chains_path


def test_good_chains_pass(tmp_path, run_script):
    netlist, chains = write_case(tmp_path)
    result = run_script("scan_shift.py", netlist, chains, "--work", tmp_path / "work")
    assert result.returncode == 0
    assert "scan_shift: chain 0 on clk, length 3, inversion 1: 38 bits out as shifted in" in result.stdout
    assert "scan_shift: chain 1 on pclk, length 2, inversion 0: 39 bits out as shifted in" in result.stdout
    assert "scan_shift: PASS, 2 chains shift 41 cycles without error" in result.stdout


def test_broken_link_fails(tmp_path, run_script):
    netlist, chains = write_case(tmp_path, link="q2")
    result = run_script("scan_shift.py", netlist, chains, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "scan_shift: chain 0 on clk, length 3: " in result.stdout
    assert "scan_shift: FAIL, 1 of 2 chains do not shift" in result.stdout


def test_wrong_length_fails(tmp_path, run_script):
    short = CHAINS.replace("length 2 inversion 0", "length 1 inversion 1").replace("  2 0 u_bridge.ack$_DFF_P_\n", "")
    netlist, chains = write_case(tmp_path, chains=short)
    result = run_script("scan_shift.py", netlist, chains, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "scan_shift: chain 1 on pclk, length 1: " in result.stdout
    assert "scan_shift: FAIL, 1 of 2 chains do not shift" in result.stdout


def test_unknown_output_fails(tmp_path, run_script):
    netlist, chains = write_case(tmp_path, first="floating")
    result = run_script("scan_shift.py", netlist, chains, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "0 mismatches and 39 unknown bits in 39" in result.stdout


def test_missing_chain_file_fails(tmp_path, run_script):
    netlist, chains = write_case(tmp_path)
    result = run_script("scan_shift.py", netlist, tmp_path / "absent.txt", "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "scan_shift: FAIL, cannot read" in result.stdout


def test_missing_model_fails(tmp_path, run_script):
    netlist, chains = write_case(tmp_path, netlist=NETLIST.replace("BUFx2_ASAP7_75t_R link_buffer",
                                                                   "BUFx2_OTHER_KIT link_buffer"))
    result = run_script("scan_shift.py", netlist, chains, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "scan_shift: FAIL, no model for BUFx2_OTHER_KIT" in result.stdout
