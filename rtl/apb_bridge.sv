// APB bridge to the core clock

module apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        test_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_out,
  output logic        req,
  output logic [9:0]  addr,
  output logic        write,
  output logic [31:0] wdata,
  output logic [3:0]  strb,
  input  logic        ack,
  input  logic        err,
  input  logic [31:0] rdata,
  input  logic        irq
);

  logic ack_seen;
  logic release_wait;
  logic start;
  logic complete;
  logic request_clk;
  logic response_clk;

  // Crossings from the core
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (pclk),
    .rst (prst),
    .d   (irq),
    .q   (irq_out)
  );

  // Four-phase handshake
  assign start    = psel & penable & ~req & ~release_wait;
  assign complete = req & ack_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      req          <= 1'b0;
      release_wait <= 1'b0;
      pready       <= 1'b0;
    end else begin
      pready <= complete;

      if (start) begin
        req <= 1'b1;
      end

      if (complete) begin
        req          <= 1'b0;
        release_wait <= 1'b1;
      end

      // Wait for the acknowledge to fall before the next request
      if (release_wait && !ack_seen) begin
        release_wait <= 1'b0;
      end
    end
  end

  // Open the gate from the setup phase on, so that it does not wait for PENABLE
  clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (psel),
    .rst     (prst),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      addr  <= paddr[11:2];
      write <= pwrite;
      wdata <= pwdata;
      strb  <= pstrb;
    end
  end

  // Response
  clock_gate u_response_gate (
    .clk     (pclk),
    .enable  (complete),
    .rst     (prst),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (prst) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (complete) begin
      prdata  <= rdata;
      pslverr <= err;
    end
  end

endmodule
