// Window ingest and tile sequencer

module ingest
  import dianthus_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         enable,

  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [127:0] s_tdata,
  input  logic [23:0]  s_tuser,
  input  logic         s_tlast,

  output logic [1:0]   ws_wr,
  output logic [7:0]   ws_addr,
  output logic [127:0] ws_wdata,

  output logic         luma_wr,
  output logic [5:0]   luma_addr,
  output logic [239:0] luma_wdata,

  output logic         start_valid,
  output logic [1:0]   start_mode,
  output logic         start_wpar,
  output logic         start_rpar,
  input  logic         start_ready,

  output logic [4:0]   luma_rows [2],
  output logic [1:0]   luma_done,
  input  logic         luma_release,
  input  logic         luma_release_par,

  output logic         end_valid,
  input  logic         end_ready,
  output end_t         end_desc,

  input  logic         wbuf_release,
  input  logic         wbuf_release_par,

  output logic         tile_open,
  output logic         drop_pulse,
  output logic [3:0]   drop_cause,
  output logic         incomplete_pulse,
  output logic         busy
);

  localparam logic [7:0] LastBeat = 8'd159;
  localparam logic [7:0] PastWindow = 8'd160;

  localparam logic [1:0] ModeSkip = 2'd0;
  localparam logic [1:0] ModeCopy = 2'd1;
  localparam logic [1:0] ModeMatch = 2'd2;

  localparam int CauseLength = 0;
  localparam int CauseTag = 1;
  localparam int CauseOrder = 2;
  localparam int CauseNoTile = 3;

  // Acceptance
  logic       ready_q;
  logic       accept;
  logic       first_beat;
  logic       in_window;
  logic [7:0] beat_count;
  logic [7:0] beat_index;
  logic       next_par;
  logic       window_par;
  logic       beat_par;

  assign s_tready = ready_q;
  assign accept = s_tvalid & ready_q;
  assign first_beat = accept & ~in_window;
  assign beat_index = in_window ? beat_count : 8'd0;
  assign beat_par = in_window ? window_par : next_par;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_window <= 1'b0;
      beat_count <= '0;
      next_par <= 1'b0;
      window_par <= 1'b0;
    end else if (accept) begin
      in_window <= ~s_tlast;
      beat_count <= (beat_index == PastWindow) ? PastWindow : beat_index + 8'd1;
      if (first_beat) begin
        window_par <= next_par;
        next_par <= ~next_par;
      end
    end
  end

  // Input register
  logic        input_gclk;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [7:0]  in_beat;
  logic        in_par;
  logic [99:0] in_data;
  logic [3:0]  in_index;
  logic        in_final;
  logic [15:0] in_tag;

  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge input_gclk) begin
    if (rst) begin
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_beat <= '0;
      in_par <= 1'b0;
    end else begin
      in_first <= first_beat;
      in_last <= s_tlast;
      in_beat <= beat_index;
      in_par <= beat_par;
    end
  end

  always_ff @(posedge input_gclk) begin
    in_data <= s_tdata[99:0];
    in_index <= s_tuser[3:0];
    in_final <= s_tuser[4];
    in_tag <= s_tuser[23:8];
  end

  // Window store write
  logic in_store;

  assign in_store = in_valid & (in_beat != PastWindow);
  assign ws_wr[0] = in_store & ~in_par;
  assign ws_wr[1] = in_store & in_par;
  assign ws_addr = in_beat;
  assign ws_wdata = {28'b0, in_data};

  // Horizontal pair sums
  logic [4:0][10:0] pair_sum;
  logic             row_odd;
  logic [1:0]       quarter;

  for (genvar m = 0; m < 5; m++) begin : g_pair
    assign pair_sum[m] = {1'b0, in_data[20*m +: 10]} + {1'b0, in_data[20*m+10 +: 10]};
  end

  assign row_odd = in_beat[2];
  assign quarter = in_beat[1:0];

  // Luma row buffer, one gate for each half
  // Each half is a two-deep shift of five columns, loaded on the two beats of its quarters. On an odd row the
  // older stage holds the even row's sum for the incoming quarter, so one set of five adders serves both halves.
  logic [1:0][4:0][11:0] luma_near;
  logic [1:0][4:0][11:0] luma_far;
  logic [4:0][11:0]      luma_sum;
  wire  [1:0][119:0]     luma_half;

  for (genvar m = 0; m < 5; m++) begin : g_luma_sum
    assign luma_sum[m] = (row_odd ? (quarter[1] ? luma_far[1][m] : luma_far[0][m]) : 12'd0) + {1'b0, pair_sum[m]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_gclk;

    clock_gate u_half_gate (
      .clk     (clk),
      .enable  (in_store & (quarter[1] == 1'(h))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (half_gclk)
    );

    always_ff @(posedge half_gclk) begin
      luma_near[h] <= luma_sum;
      luma_far[h] <= luma_near[h];
    end

    assign luma_half[h] = {luma_near[h], luma_far[h]};
  end

  // Luma store write
  logic       lw_valid;
  logic       lw_par;
  logic [4:0] lw_row;
  logic       end_seen;
  logic       end_seen_par;

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_valid <= 1'b0;
      lw_par <= 1'b0;
      lw_row <= '0;
      end_seen <= 1'b0;
      end_seen_par <= 1'b0;
    end else begin
      lw_valid <= in_store & row_odd & (quarter == 2'd3);
      lw_par <= in_par;
      lw_row <= in_beat[7:3];
      end_seen <= in_valid & in_last;
      end_seen_par <= in_par;
    end
  end

  assign luma_wr = lw_valid;
  assign luma_addr = {lw_par, lw_row};
  assign luma_wdata = luma_half;

  // Luma progress for each parity
  for (genvar p = 0; p < 2; p++) begin : g_progress
    always_ff @(posedge clk) begin
      if (rst) begin
        luma_rows[p] <= '0;
        luma_done[p] <= 1'b0;
      end else if (in_valid & in_first & (in_par == p[0])) begin
        luma_rows[p] <= '0;
        luma_done[p] <= 1'b0;
      end else begin
        if (lw_valid & (lw_par == p[0])) begin
          luma_rows[p] <= lw_row + 5'd1;
        end
        if (end_seen & (end_seen_par == p[0])) begin
          luma_done[p] <= 1'b1;
        end
      end
    end
  end

  // Window fields from the first beat
  logic [3:0]  window_index;
  logic        window_final;
  logic [15:0] window_tag;
  logic [3:0]  cur_index;
  logic        cur_final;
  logic [15:0] cur_tag;
  logic        fields_gclk;

  clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (in_valid & in_first),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (fields_gclk)
  );

  always_ff @(posedge fields_gclk) begin
    if (rst) begin
      window_index <= '0;
      window_final <= 1'b0;
      window_tag <= '0;
    end else begin
      window_index <= in_index;
      window_final <= in_final;
      window_tag <= in_tag;
    end
  end

  assign cur_index = in_first ? in_index : window_index;
  assign cur_final = in_first ? in_final : window_final;
  assign cur_tag = in_first ? in_tag : window_tag;

  // Tile sequencer state
  logic        tile_open_q;
  logic [15:0] tile_tag;
  logic        tile_par;
  logic [3:0]  last_index;

  // Classify the window against the open tile
  logic frame_zero;
  logic tag_match;
  logic in_order;
  logic matchable;
  logic [1:0] mode;

  assign frame_zero = cur_index == 4'd0;
  assign tag_match = tile_open_q & (cur_tag == tile_tag);
  assign in_order = cur_index > last_index;
  assign matchable = ~frame_zero & tag_match & in_order;

  always_comb begin
    if (frame_zero) begin
      mode = ModeCopy;
    end else if (matchable) begin
      mode = ModeMatch;
    end else begin
      mode = ModeSkip;
    end
  end

  // Start descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
      start_mode <= ModeSkip;
      start_wpar <= 1'b0;
      start_rpar <= 1'b0;
    end else if (in_valid & in_first) begin
      start_valid <= 1'b1;
      start_mode <= mode;
      start_wpar <= in_par;
      start_rpar <= frame_zero ? ~tile_par : tile_par;
    end else if (start_ready) begin
      start_valid <= 1'b0;
    end
  end

  // Judge the window at TLAST
  logic      judge;
  logic      length_error;
  end_t      verdict;
  logic [3:0] cause;

  assign judge = in_valid & in_last;
  assign length_error = in_beat != LastBeat;

  always_comb begin
    verdict = '0;
    cause = '0;
    verdict.wpar = in_par;
    verdict.tpar = tile_par;
    verdict.tag = tile_tag;
    verdict.has_result = matchable;
    if (frame_zero) begin
      verdict.close_before = tile_open_q;
      if (length_error) begin
        verdict.kind = END_DROP;
        cause[CauseLength] = 1'b1;
      end else begin
        verdict.kind = END_FRAME0;
        verdict.tpar = ~tile_par;
        verdict.tag = cur_tag;
        verdict.close_after = cur_final;
      end
    end else if (length_error) begin
      verdict.kind = END_DROP;
      verdict.close_after = cur_final & tag_match;
      verdict.incomplete = 1'b1;
      cause[CauseLength] = 1'b1;
    end else if (~tile_open_q) begin
      verdict.kind = END_DROP;
      cause[CauseNoTile] = 1'b1;
    end else if (~tag_match) begin
      verdict.kind = END_DROP;
      cause[CauseTag] = 1'b1;
    end else if (~in_order) begin
      verdict.kind = END_DROP;
      verdict.close_after = cur_final;
      verdict.incomplete = 1'b1;
      cause[CauseOrder] = 1'b1;
    end else begin
      verdict.kind = END_MATCH;
      verdict.close_after = cur_final;
    end
  end

  // Close at a window boundary after ENABLE was cleared
  logic boundary;
  logic disable_request;
  logic close_now;

  assign boundary = ~in_window & ~in_valid & ~accept;
  assign close_now = boundary & disable_request & tile_open_q & end_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      disable_request <= 1'b0;
    end else if (~enable) begin
      disable_request <= 1'b1;
    end else if (boundary & (~tile_open_q | close_now)) begin
      disable_request <= 1'b0;
    end
  end

  // Update the open tile
  logic verdict_gclk;

  clock_gate u_verdict_gate (
    .clk     (clk),
    .enable  (judge | close_now),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (verdict_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open_q <= 1'b0;
      tile_par <= 1'b1;
    end else if (judge) begin
      if (verdict.kind == END_FRAME0) begin
        tile_open_q <= ~cur_final;
        tile_par <= ~tile_par;
      end else if (frame_zero | verdict.close_after) begin
        tile_open_q <= 1'b0;
      end
    end else if (close_now) begin
      tile_open_q <= 1'b0;
    end
  end

  always_ff @(posedge verdict_gclk) begin
    if (rst) begin
      tile_tag <= '0;
      last_index <= '0;
    end else if (judge) begin
      if (verdict.kind == END_FRAME0) begin
        tile_tag <= cur_tag;
        last_index <= '0;
      end
      if (verdict.kind == END_MATCH) begin
        last_index <= cur_index;
      end
    end
  end

  assign tile_open = tile_open_q;

  // End descriptor and status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      drop_pulse <= 1'b0;
      drop_cause <= '0;
      incomplete_pulse <= 1'b0;
    end else begin
      end_valid <= judge | close_now;
      drop_pulse <= judge & (verdict.kind == END_DROP);
      drop_cause <= judge ? cause : 4'd0;
      incomplete_pulse <= judge & (verdict.close_before | verdict.close_after & verdict.incomplete) | close_now;
    end
  end

  always_ff @(posedge verdict_gclk) begin
    if (rst) begin
      end_desc <= '0;
    end else if (judge) begin
      end_desc <= verdict;
    end else begin
      end_desc <= '0;
      end_desc.kind <= END_CLOSE;
      end_desc.tpar <= tile_par;
      end_desc.tag <= tile_tag;
      end_desc.incomplete <= 1'b1;
    end
  end

  // Buffer and luma region ownership
  logic [1:0] buffer_busy;
  logic [1:0] region_busy;

  for (genvar p = 0; p < 2; p++) begin : g_owner
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_busy[p] <= 1'b0;
        region_busy[p] <= 1'b0;
      end else begin
        if (first_beat & (next_par == p[0])) begin
          buffer_busy[p] <= 1'b1;
        end else if (wbuf_release & (wbuf_release_par == p[0])) begin
          buffer_busy[p] <= 1'b0;
        end
        if (first_beat & (next_par == p[0])) begin
          region_busy[p] <= 1'b1;
        end else if (luma_release & (luma_release_par == p[0])) begin
          region_busy[p] <= 1'b0;
        end
      end
    end
  end

  // Decide TREADY for the next cycle
  logic buffer_free;
  logic region_free;
  logic can_start;
  logic in_window_next;

  assign buffer_free = ~buffer_busy[next_par] | wbuf_release & (wbuf_release_par == next_par);
  assign region_free = ~region_busy[next_par] | luma_release & (luma_release_par == next_par);

  // end_ready means room for two entries. The start push holds TREADY low for three cycles after a
  // first beat, so at most one end push is still in flight when a window is admitted.
  assign can_start = enable & ~disable_request & ~first_beat & ~(in_valid & in_first)
                   & ~start_valid & start_ready & end_ready
                   & buffer_free & region_free;
  assign in_window_next = accept ? ~s_tlast : in_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_window_next | can_start;
    end
  end

  assign busy = in_window | in_valid | lw_valid | end_seen | start_valid | end_valid
              | tile_open_q | (|buffer_busy) | (|region_busy);

  // Checks
  always @(posedge clk) begin
    if (~rst & in_valid & in_first) begin
      assert (~start_valid | start_ready);
    end
  end

endmodule
