# Four-state simulation script tests

import json

# A stand-in top with the real ports: it takes one window and answers with one tile of 128 beats.
STAND_IN = """
module dianthus (
  input  logic clk, input logic rst_n,
  input  logic s_win_tvalid, output logic s_win_tready, input logic [127:0] s_win_tdata,
  input  logic [23:0] s_win_tuser, input logic s_win_tlast,
  output logic m_tile_tvalid, input logic m_tile_tready, output logic [127:0] m_tile_tdata,
  output logic [23:0] m_tile_tuser, output logic m_tile_tlast,
  input  logic pclk, input logic presetn, input logic [11:0] apb_paddr, input logic apb_psel,
  input  logic apb_penable, input logic apb_pwrite, input logic [31:0] apb_pwdata, input logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata, output logic apb_pready, output logic apb_pslverr, output logic apb_irq,
  input  logic scan_en, input logic test_mode, input logic [8:0] scan_in, output logic [8:0] scan_out
);
  logic sending;
  logic [6:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      RESET_SENDING
      beat <= '0;
    end else if (!sending && s_win_tvalid && s_win_tlast) begin
      sending <= 1'b1;
    end else if (sending && m_tile_tready) begin
      beat <= beat + 7'd1;
      sending <= beat != 7'd127;
    end
  end

  assign s_win_tready = !sending;
  assign m_tile_tvalid = sending;
  assign m_tile_tdata = {121'd0, beat};
  assign m_tile_tuser = '0;
  assign m_tile_tlast = sending && beat == 7'd127;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel && apb_penable && !apb_pready;
    end
  end

  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;
  assign apb_irq = 1'b0;
  assign scan_out = '0;
endmodule
"""


def write_design(folder, source):
    (folder / "rtl").mkdir()
    (folder / "rtl" / "dianthus.sv").write_text(source)
    design = {"top": "dianthus", "files": ["rtl/dianthus.sv"], "inc": []}
    (folder / "design.json").write_text(json.dumps(design))
    return folder / "design.json"


def test_clean_top_passes(tmp_path, run_script):
    design = write_design(tmp_path, STAND_IN.replace("RESET_SENDING", "sending <= 1'b0;"))
    result = run_script("four_state_sim.py", "--design", design, "--work", tmp_path / "work")
    assert result.returncode == 0
    assert "four_state: PASS" in result.stdout


def test_lost_reset_fails(tmp_path, run_script):
    design = write_design(tmp_path, STAND_IN.replace("RESET_SENDING", ""))
    result = run_script("four_state_sim.py", "--design", design, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "four_state: FAIL, s_win_tready was unknown (X or Z)" in result.stdout
    assert "four_state: FAIL, m_tile_tvalid was unknown (X or Z)" in result.stdout


def test_compile_error_fails(tmp_path, run_script):
    design = write_design(tmp_path, STAND_IN.replace("RESET_SENDING", "sending <= 1'b0"))
    result = run_script("four_state_sim.py", "--design", design, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "four_state: FAIL, compilation failed" in result.stdout
    assert "dianthus.sv:" in result.stdout


def test_missing_file_fails(tmp_path, run_script):
    design = write_design(tmp_path, STAND_IN)
    (tmp_path / "rtl" / "dianthus.sv").unlink()
    result = run_script("four_state_sim.py", "--design", design, "--work", tmp_path / "work")
    assert result.returncode != 0
    assert "four_state: FAIL, missing" in result.stdout
