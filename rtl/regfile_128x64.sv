// 128x64 register file, one read and one write port

module regfile_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic access;
  logic macro_clk;

  // Clock both ports only in the cycles that read or write
  // The macro has no reset and both enables are low in reset, so the gate's reset term stays off.
  assign access = ren | wen;

  clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (access),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // Write whole words, both ports on the gated clock
  fakeregfile_128x64 u_macro (
    .rclk      (macro_clk),
    .wclk      (macro_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ('1)
  );

  // Check that every read and every write has a clock edge
  // The accesses of each port and the edges that see one are counted modulo 2 and compared in the low phase.
  // Synthesis drops the counts, since nothing but the assertions reads them.
  logic read_parity = 1'b0;
  logic read_edge_parity = 1'b0;
  logic write_parity = 1'b0;
  logic write_edge_parity = 1'b0;

  always @(posedge clk) begin
    if (ren) begin
      read_parity <= ~read_parity;
    end
    if (wen) begin
      write_parity <= ~write_parity;
    end
  end

  always @(posedge macro_clk) begin
    if (ren) begin
      read_edge_parity <= ~read_edge_parity;
    end
    if (wen) begin
      write_edge_parity <= ~write_edge_parity;
    end
  end

  always @(negedge clk) begin
    assert (read_parity == read_edge_parity);
    assert (write_parity == write_edge_parity);
  end

endmodule
