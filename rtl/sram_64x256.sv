// 64x256 single-port SRAM

module sram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // Clock the macro only in the cycles that access it
  // The macro has no reset and ce is low in reset, so the gate's reset term stays off.
  clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (ce),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Check that every access has a clock edge
  // The accesses and the edges that see one are counted modulo 2 and compared in the low phase. Synthesis drops
  // both counts, since nothing but the assertion reads them.
  logic access_parity = 1'b0;
  logic edge_parity = 1'b0;

  always @(posedge clk) begin
    if (ce) begin
      access_parity <= ~access_parity;
    end
  end

  always @(posedge macro_clk) begin
    if (ce) begin
      edge_parity <= ~edge_parity;
    end
  end

  always @(negedge clk) begin
    assert (access_parity == edge_parity);
  end

endmodule
