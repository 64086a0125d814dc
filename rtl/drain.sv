// Tile drain

module drain (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             close_valid,
  input  logic             close_par,
  input  logic [15:0]      close_tag,
  input  logic [4:0]       close_frames,
  input  logic             close_incomplete,
  output logic             close_ready,

  output logic [1:0]       drain_pending,
  output logic             drain_cur_par,
  output logic [5:0]       drain_addr,

  output logic             bank_ren,
  output logic [6:0]       bank_raddr,
  input  logic             bank_grant,
  input  logic [3:0][38:0] bank_rdata,

  output logic             m_tvalid,
  input  logic             m_tready,
  output logic [127:0]     m_tdata,
  output logic [23:0]      m_tuser,
  output logic             m_tlast,

  output logic             tile_sent,
  output logic             busy
);

  typedef struct packed {
    logic        par;
    logic [15:0] tag;
    logic [4:0]  frames;
    logic        incomplete;
  } tile_t;

  // Close queue, an entry stays until its last beat leaves the FIFO
  wire tile_t [1:0] tiles;
  logic       tile_write;
  logic       tile_read;
  logic       tile_send;
  logic [1:0] tile_count;
  logic [1:0] tile_unread;
  logic       close_push;
  logic       read_done;
  logic       send_done;

  assign close_ready = tile_count != 2'd2;
  assign close_push = close_valid & close_ready;

  for (genvar i = 0; i < 2; i++) begin : g_tile
    logic tile_gclk;

    clock_gate u_tile_gate (
      .clk     (clk),
      .enable  (close_push & (tile_write == 1'(i))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (tile_gclk)
    );

    tile_t entry;

    always_ff @(posedge tile_gclk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= '{close_par, close_tag, close_frames, close_incomplete};
      end
    end

    assign tiles[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_write <= 1'b0;
      tile_read <= 1'b0;
      tile_send <= 1'b0;
      tile_count <= '0;
      tile_unread <= '0;
    end else begin
      if (close_push) begin
        tile_write <= ~tile_write;
      end
      if (read_done) begin
        tile_read <= ~tile_read;
      end
      if (send_done) begin
        tile_send <= ~tile_send;
      end
      tile_count <= tile_count + 2'(close_push) - 2'(send_done);
      tile_unread <= tile_unread + 2'(close_push) - 2'(read_done);
    end
  end

  // Tiles not yet read, for the accumulator's stall rule
  logic [5:0] read_address;

  always_comb begin
    drain_pending = '0;
    if (tile_unread != 2'd0) begin
      drain_pending[tiles[tile_read].par] = 1'b1;
    end
    if (tile_unread == 2'd2) begin
      drain_pending[tiles[~tile_read].par] = 1'b1;
    end
  end

  assign drain_cur_par = tiles[tile_read].par;
  assign drain_addr = read_address;

  // Bank reads, only with room in the FIFO for both beats
  logic [4:0] committed;
  logic       read_granted;
  logic       read_data_valid;
  logic       fifo_pop;
  logic       fifo_empty;

  assign bank_ren = (tile_unread != 2'd0) & (committed <= 5'd10);
  assign bank_raddr = {drain_cur_par, read_address};
  assign read_granted = bank_ren & bank_grant;
  assign read_done = read_granted & (read_address == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= '0;
      read_data_valid <= 1'b0;
      committed <= '0;
    end else begin
      if (read_granted) begin
        read_address <= read_address + 6'd1;
      end
      read_data_valid <= read_granted;
      committed <= committed + (read_granted ? 5'd2 : 5'd0) - 5'(fifo_pop);
    end
  end

  // Output FIFO
  logic [1:0][77:0] read_beats;
  logic [77:0]      fifo_beat;

  assign read_beats[0] = {bank_rdata[1], bank_rdata[0]};
  assign read_beats[1] = {bank_rdata[3], bank_rdata[2]};

  tile_fifo u_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .push      (read_data_valid),
    .push_data (read_beats),
    .pop       (fifo_pop),
    .pop_data  (fifo_beat),
    .empty     (fifo_empty)
  );

  // Output register, held while the receiver is not ready
  logic        out_gclk;
  logic        out_valid;
  logic [77:0] out_beat;
  logic [21:0] out_user;
  logic        out_last;
  logic [6:0]  send_beat;
  tile_t       send_tile;

  assign fifo_pop = (~out_valid | m_tready) & ~fifo_empty;
  assign send_tile = tiles[tile_send];
  assign send_done = fifo_pop & (send_beat == 7'd127);

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (fifo_pop),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (rst) begin
      out_beat <= '0;
      out_user <= '0;
      out_last <= 1'b0;
    end else begin
      out_beat <= fifo_beat;
      out_user <= {send_tile.incomplete, send_tile.frames, send_tile.tag};
      out_last <= send_beat == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      send_beat <= '0;
      tile_sent <= 1'b0;
    end else begin
      if (~out_valid | m_tready) begin
        out_valid <= ~fifo_empty;
      end
      if (fifo_pop) begin
        send_beat <= send_beat + 7'd1;
      end
      tile_sent <= out_valid & m_tready & out_last;
    end
  end

  assign m_tvalid = out_valid;
  assign m_tdata = {25'b0, out_beat[77:39], 25'b0, out_beat[38:0]};
  assign m_tuser = {2'b0, out_user};
  assign m_tlast = out_last;

  assign busy = (tile_count != 2'd0) | ~fifo_empty | out_valid | read_data_valid;

  // Checks
  logic close_held;

  always @(posedge clk) begin
    close_held <= close_valid & ~close_ready & ~rst;
    if (close_held) begin
      assert (close_valid);
    end
  end

endmodule
