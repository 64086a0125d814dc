// Dianthus-MFNR top level

module dianthus
  import dianthus_pkg::*;
#(
  parameter int SAD_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_win_tvalid,
  output logic         s_win_tready,
  input  logic [127:0] s_win_tdata,
  input  logic [23:0]  s_win_tuser,
  input  logic         s_win_tlast,

  output logic         m_tile_tvalid,
  input  logic         m_tile_tready,
  output logic [127:0] m_tile_tdata,
  output logic [23:0]  m_tile_tuser,
  output logic         m_tile_tlast,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic rst;
  logic hs_rst;
  logic prst;

  // Stream handshakes
  logic win_tvalid;
  logic win_tready;
  logic tile_tvalid;
  logic tile_tready;

  // Register access
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // Configuration and status
  logic             ctrl_enable;
  logic [15:0]      noise_gain;
  logic [15:0]      robust_gain;
  logic [16:0][8:0] ttile;
  logic [16:0][8:0] trob;
  logic             busy;
  logic             tile_open;
  logic             drop_pulse;
  logic [3:0]       drop_cause;
  logic             incomplete_pulse;
  logic             tile_sent;
  logic             ingest_busy;
  logic             matcher_busy;
  logic             weight_busy;
  logic             acc_busy;
  logic             drain_busy;

  // Window stores
  logic [1:0]   ingest_ws_wr;
  logic [7:0]   ingest_ws_addr;
  logic [127:0] ingest_ws_wdata;
  logic         acc_ws_rd;
  logic         acc_ws_buf;
  logic [7:0]   acc_ws_addr;
  logic [127:0] acc_ws_rdata;
  logic         ws_read_buf;
  logic [1:0]   ws_ce;
  logic [7:0]   ws0_addr;
  logic [7:0]   ws1_addr;
  logic [127:0] ws0_rdata;
  logic [127:0] ws1_rdata;

  // Luma store
  logic         ingest_luma_wr;
  logic [5:0]   ingest_luma_addr;
  logic [239:0] ingest_luma_wdata;
  logic         matcher_luma_rd;
  logic [5:0]   matcher_luma_raddr;
  logic         matcher_luma_grant;
  logic [255:0] luma_rdata;

  // Reference stores
  logic         rl_ce;
  logic         rl_we;
  logic [5:0]   rl_addr;
  logic [191:0] rl_wdata;
  logic [255:0] rl_rdata;
  logic         rr_ce;
  logic         rr_we;
  logic [7:0]   rr_addr;
  logic [79:0]  rr_wdata;
  logic [127:0] rr_rdata;

  // Accumulator banks
  logic [3:0]       acc_bank_wen;
  logic [6:0]       acc_bank_waddr;
  logic [3:0][38:0] acc_bank_wdata;
  logic             acc_bank_ren;
  logic [6:0]       acc_bank_raddr;
  logic             drain_bank_ren;
  logic [6:0]       drain_bank_raddr;
  logic             drain_bank_grant;
  logic             bank_ren;
  logic [6:0]       bank_raddr;
  logic [3:0][63:0] bank_word;
  logic [3:0][38:0] bank_rdata;

  // Start queue and luma progress
  logic       start_valid;
  logic [1:0] start_mode;
  logic       start_wpar;
  logic       start_rpar;
  logic       start_ready;
  logic [4:0] luma_rows [2];
  logic [1:0] luma_done;
  logic       luma_release;
  logic       luma_release_par;

  // End queue and buffer release
  logic end_valid;
  logic end_ready;
  end_t end_desc;
  logic wbuf_release;
  logic wbuf_release_par;

  // Matcher results and weights
  logic             match_valid;
  logic [4:0]       match_d;
  logic [19:0]      match_sad;
  logic             wt_valid;
  logic [4:0]       wt_d;
  logic [8:0]       wt_value;
  logic             wt_pop;
  logic             rob_valid;
  logic [8:0]       rob_wt;
  logic [3:0][10:0] rob_diff;
  logic             pw_valid;
  logic [3:0][8:0]  pw;

  // Drain queue
  logic        close_valid;
  logic        close_par;
  logic [15:0] close_tag;
  logic [4:0]  close_frames;
  logic        close_incomplete;
  logic        close_ready;
  logic [1:0]  drain_pending;
  logic        drain_cur_par;
  logic [5:0]  drain_addr;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // rst_n is the ARESETn of both streams. The synchronized reset reaches the registers two clk edges after rst_n
  // falls, so rst_n itself holds both handshake outputs low and masks the TVALID and TREADY inputs of the two
  // accept terms: neither stream offers or takes a beat at a clk edge with rst_n low, in either mode.
  assign s_win_tready  = win_tready & rst_n;
  assign win_tvalid    = s_win_tvalid & rst_n;
  assign m_tile_tvalid = tile_tvalid & rst_n;
  assign tile_tready   = m_tile_tready & rst_n;

  // Reset synchronizers
  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_rst_hs (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (hs_rst)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Register access
  apb_bridge u_bridge (
    .pclk    (pclk),
    .prst    (prst),
    .test_en (scan_en),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .irq_out (apb_irq),
    .req     (reg_req),
    .addr    (reg_addr),
    .write   (reg_write),
    .wdata   (reg_wdata),
    .strb    (reg_strb),
    .ack     (reg_ack),
    .err     (reg_err),
    .rdata   (reg_rdata),
    .irq     (reg_irq)
  );

  assign busy = ingest_busy | matcher_busy | weight_busy | acc_busy | drain_busy;

  registers u_regs (
    .clk              (clk),
    .rst              (rst),
    .hs_rst           (hs_rst),
    .test_en          (scan_en),
    .req              (reg_req),
    .addr             (reg_addr),
    .write            (reg_write),
    .wdata            (reg_wdata),
    .strb             (reg_strb),
    .ack              (reg_ack),
    .err              (reg_err),
    .rdata            (reg_rdata),
    .enable           (ctrl_enable),
    .noise_gain       (noise_gain),
    .robust_gain      (robust_gain),
    .ttile            (ttile),
    .trob             (trob),
    .busy             (busy),
    .tile_open        (tile_open),
    .drop_pulse       (drop_pulse),
    .drop_cause       (drop_cause),
    .incomplete_pulse (incomplete_pulse),
    .tile_sent        (tile_sent),
    .irq              (reg_irq)
  );

  // Pipeline units
  ingest u_ingest (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .enable           (ctrl_enable),
    .s_tvalid         (win_tvalid),
    .s_tready         (win_tready),
    .s_tdata          (s_win_tdata),
    .s_tuser          (s_win_tuser),
    .s_tlast          (s_win_tlast),
    .ws_wr            (ingest_ws_wr),
    .ws_addr          (ingest_ws_addr),
    .ws_wdata         (ingest_ws_wdata),
    .luma_wr          (ingest_luma_wr),
    .luma_addr        (ingest_luma_addr),
    .luma_wdata       (ingest_luma_wdata),
    .start_valid      (start_valid),
    .start_mode       (start_mode),
    .start_wpar       (start_wpar),
    .start_rpar       (start_rpar),
    .start_ready      (start_ready),
    .luma_rows        (luma_rows),
    .luma_done        (luma_done),
    .luma_release     (luma_release),
    .luma_release_par (luma_release_par),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_desc         (end_desc),
    .wbuf_release     (wbuf_release),
    .wbuf_release_par (wbuf_release_par),
    .tile_open        (tile_open),
    .drop_pulse       (drop_pulse),
    .drop_cause       (drop_cause),
    .incomplete_pulse (incomplete_pulse),
    .busy             (ingest_busy)
  );

  matcher #(
    .SAD_LANES (SAD_LANES)
  ) u_matcher (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .start_valid      (start_valid),
    .start_mode       (start_mode),
    .start_wpar       (start_wpar),
    .start_rpar       (start_rpar),
    .start_ready      (start_ready),
    .luma_rows        (luma_rows),
    .luma_done        (luma_done),
    .luma_release     (luma_release),
    .luma_release_par (luma_release_par),
    .luma_rd          (matcher_luma_rd),
    .luma_raddr       (matcher_luma_raddr),
    .luma_grant       (matcher_luma_grant),
    .luma_rdata       (luma_rdata[239:0]),
    .rl_ce            (rl_ce),
    .rl_we            (rl_we),
    .rl_addr          (rl_addr),
    .rl_wdata         (rl_wdata),
    .rl_rdata         (rl_rdata[191:0]),
    .match_valid      (match_valid),
    .match_d          (match_d),
    .match_sad        (match_sad),
    .busy             (matcher_busy)
  );

  weight_unit u_weight (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .noise_gain  (noise_gain),
    .robust_gain (robust_gain),
    .ttile       (ttile),
    .trob        (trob),
    .match_valid (match_valid),
    .match_d     (match_d),
    .match_sad   (match_sad),
    .wt_valid    (wt_valid),
    .wt_d        (wt_d),
    .wt_value    (wt_value),
    .wt_pop      (wt_pop),
    .rob_valid   (rob_valid),
    .rob_wt      (rob_wt),
    .rob_diff    (rob_diff),
    .pw_valid    (pw_valid),
    .pw          (pw),
    .busy        (weight_busy)
  );

  accumulator u_acc (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_desc         (end_desc),
    .wt_valid         (wt_valid),
    .wt_d             (wt_d),
    .wt_value         (wt_value),
    .wt_pop           (wt_pop),
    .rob_valid        (rob_valid),
    .rob_wt           (rob_wt),
    .rob_diff         (rob_diff),
    .pw_valid         (pw_valid),
    .pw               (pw),
    .ws_rd            (acc_ws_rd),
    .ws_buf           (acc_ws_buf),
    .ws_addr          (acc_ws_addr),
    .ws_rdata         (acc_ws_rdata),
    .wbuf_release     (wbuf_release),
    .wbuf_release_par (wbuf_release_par),
    .rr_ce            (rr_ce),
    .rr_we            (rr_we),
    .rr_addr          (rr_addr),
    .rr_wdata         (rr_wdata),
    .rr_rdata         (rr_rdata[79:0]),
    .bank_wen         (acc_bank_wen),
    .bank_waddr       (acc_bank_waddr),
    .bank_wdata       (acc_bank_wdata),
    .bank_ren         (acc_bank_ren),
    .bank_raddr       (acc_bank_raddr),
    .bank_rdata       (bank_rdata),
    .close_valid      (close_valid),
    .close_par        (close_par),
    .close_tag        (close_tag),
    .close_frames     (close_frames),
    .close_incomplete (close_incomplete),
    .close_ready      (close_ready),
    .drain_pending    (drain_pending),
    .drain_cur_par    (drain_cur_par),
    .drain_addr       (drain_addr),
    .busy             (acc_busy)
  );

  drain u_drain (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .close_valid      (close_valid),
    .close_par        (close_par),
    .close_tag        (close_tag),
    .close_frames     (close_frames),
    .close_incomplete (close_incomplete),
    .close_ready      (close_ready),
    .drain_pending    (drain_pending),
    .drain_cur_par    (drain_cur_par),
    .drain_addr       (drain_addr),
    .bank_ren         (drain_bank_ren),
    .bank_raddr       (drain_bank_raddr),
    .bank_grant       (drain_bank_grant),
    .bank_rdata       (bank_rdata),
    .m_tvalid         (tile_tvalid),
    .m_tready         (tile_tready),
    .m_tdata          (m_tile_tdata),
    .m_tuser          (m_tile_tuser),
    .m_tlast          (m_tile_tlast),
    .tile_sent        (tile_sent),
    .busy             (drain_busy)
  );

  // Window store ports
  assign ws_ce[0] = ingest_ws_wr[0] | acc_ws_rd & ~acc_ws_buf;
  assign ws_ce[1] = ingest_ws_wr[1] | acc_ws_rd & acc_ws_buf;
  assign ws0_addr = ingest_ws_wr[0] ? ingest_ws_addr : acc_ws_addr;
  assign ws1_addr = ingest_ws_wr[1] ? ingest_ws_addr : acc_ws_addr;

  // Remember which buffer the last read went to
  always_ff @(posedge clk) begin
    if (rst) begin
      ws_read_buf <= 1'b0;
    end else if (acc_ws_rd) begin
      ws_read_buf <= acc_ws_buf;
    end
  end

  assign acc_ws_rdata = ws_read_buf ? ws1_rdata : ws0_rdata;

  sram_256x128 u_window_store0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ws_ce[0]),
    .we      (ingest_ws_wr[0]),
    .addr    (ws0_addr),
    .wdata   (ingest_ws_wdata),
    .rdata   (ws0_rdata)
  );

  sram_256x128 u_window_store1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ws_ce[1]),
    .we      (ingest_ws_wr[1]),
    .addr    (ws1_addr),
    .wdata   (ingest_ws_wdata),
    .rdata   (ws1_rdata)
  );

  // Luma store, the ingest write wins over the matcher read
  assign matcher_luma_grant = ~ingest_luma_wr;

  sram_64x256 u_luma_store (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ingest_luma_wr | matcher_luma_rd),
    .we      (ingest_luma_wr),
    .addr    (ingest_luma_wr ? ingest_luma_addr : matcher_luma_raddr),
    .wdata   ({16'b0, ingest_luma_wdata}),
    .rdata   (luma_rdata)
  );

  // Reference stores
  sram_64x256 u_ref_luma (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (rl_ce),
    .we      (rl_we),
    .addr    (rl_addr),
    .wdata   ({64'b0, rl_wdata}),
    .rdata   (rl_rdata)
  );

  sram_256x128 u_ref_raw (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (rr_ce),
    .we      (rr_we),
    .addr    (rr_addr),
    .wdata   ({48'b0, rr_wdata}),
    .rdata   (rr_rdata)
  );

  // Bank read port, the accumulator wins over the drain
  assign bank_ren         = acc_bank_ren | drain_bank_ren;
  assign bank_raddr       = acc_bank_ren ? acc_bank_raddr : drain_bank_raddr;
  assign drain_bank_grant = ~acc_bank_ren;

  for (genvar b = 0; b < 4; b++) begin : g_bank_data
    assign bank_rdata[b] = bank_word[b][38:0];
  end

  regfile_128x64 u_acc_bank0 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_word[0]),
    .wen     (acc_bank_wen[0]),
    .waddr   (acc_bank_waddr),
    .wdata   ({25'b0, acc_bank_wdata[0]})
  );

  regfile_128x64 u_acc_bank1 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_word[1]),
    .wen     (acc_bank_wen[1]),
    .waddr   (acc_bank_waddr),
    .wdata   ({25'b0, acc_bank_wdata[1]})
  );

  regfile_128x64 u_acc_bank2 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_word[2]),
    .wen     (acc_bank_wen[2]),
    .waddr   (acc_bank_waddr),
    .wdata   ({25'b0, acc_bank_wdata[2]})
  );

  regfile_128x64 u_acc_bank3 (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_word[3]),
    .wen     (acc_bank_wen[3]),
    .waddr   (acc_bank_waddr),
    .wdata   ({25'b0, acc_bank_wdata[3]})
  );

endmodule
